# Tricot-WUS on IHP SG13G2 after a metal-only ECO on the released wus_sg13g2 database: the same limits as the closed design
include = "signoff/wus_sg13g2.limits.toml"
