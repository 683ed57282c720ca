# Tricot-WUS on ASAP7 after a metal-only ECO on the shipped wus_asap7_eco database: the same limits as the closed design
include = "signoff/wus_asap7.limits.toml"
