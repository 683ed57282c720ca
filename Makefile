# Tricot-WUS flow

LEVEL ?= wus_asap7
THREADS ?= 4
LEVELS = wus_asap7 wus_sg13g2

KIT_wus_asap7 = asap7
KIT_wus_sg13g2 = sg13g2
KIT_wus_asap7_eco = asap7
KIT = $(KIT_$(LEVEL))
OUT = build/$(LEVEL)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

export LEVEL KIT OUT THREADS
export TMPDIR = /tmp

.PHONY: fit-rc synth size-table scan floorplan pdn place place-all check-floorplan check-floorplan-only ci picture picture-routed cts check-clocks check-clocks-only check-grid check-grid-only check-spares check-spares-only groute signoff FORCE
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(OUT)/synth.v
scan: $(OUT)/1_scan.odb
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/6_cts.odb
groute: $(OUT)/7_groute.odb

place-all:
	$(foreach level,$(LEVELS),$(MAKE) place LEVEL=$(level) &&) true

# Fit the kit's wire RC to the sign-off extraction of a routed build, and
# write the settings that the flow reads from placement on (SG13G2 only,
# where the kit's Metal5 capacitance was half the extracted one)
PLATFORM_asap7 = $(FLOW_HOME)/platforms/asap7
PLATFORM_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF_asap7 = $(PLATFORM_asap7)/lef/asap7_tech_1x_201209.lef
TECH_LEF_sg13g2 = $(PLATFORM_sg13g2)/lef/sg13g2_tech.lef
TYPICAL_SPEF_asap7 = TT.spef
TYPICAL_SPEF_sg13g2 = typ_1p20V_25C.spef
FIT_SOURCE ?= the routed DEF and typical-corner SPEF of $(LEVEL) at flow $(shell git rev-parse --short HEAD)
fit-rc:
	$${PYTHON_EXE:-python3} flow/fit_rc.py --def $(OUT)/final.def \
	  --spef build/signoff/$(LEVEL)/parasitics/$(TYPICAL_SPEF_$(KIT)) \
	  --tech-lef $(TECH_LEF_$(KIT)) --kit-rc $(PLATFORM_$(KIT))/setRC.tcl \
	  --output flow/$(KIT)_rc.tcl --source "$(FIT_SOURCE)"

# layout picture of the placed design, committed under doc/pictures
PICTURE_LAYERS_asap7 = M8 M9
PICTURE_LAYERS_sg13g2 = Metal5 TopMetal1
picture: $(OUT)/4_place.odb
	@mkdir -p doc/pictures
	PICTURE_LAYERS="$(PICTURE_LAYERS_$(KIT))" STAGE=4_place PICTURE_DATA=$(OUT)/picture.txt $(OPENROAD) flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py $(OUT)/picture.txt doc/pictures/$(LEVEL)_place.png

# layout picture of the routed design, with the top signal layers' wires
# taken from the GDS
PICTURE_WIRES_asap7 = 60/0 70/0
PICTURE_WIRES_sg13g2 = 50/0 67/0
picture-routed: $(OUT)/final.odb $(OUT)/final.gds
	@mkdir -p doc/pictures
	PICTURE_LAYERS="$(PICTURE_LAYERS_$(KIT))" STAGE=final PICTURE_DATA=$(OUT)/picture_routed.txt $(OPENROAD) flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py $(OUT)/picture_routed.txt doc/pictures/$(LEVEL)_routed.png $(OUT)/final.gds $(PICTURE_WIRES_$(KIT))

# the test command of CI
ci:
	scripts/ci.sh

# every level to GDS, the sign-off command in every mode and corner, and
# the project's own checks
signoff:
	scripts/signoff.sh

check-floorplan: $(OUT)/4_place.odb check-floorplan-only

check-floorplan-only:
	@echo "check_floorplan: checking $(LEVEL)"
	$(OPENROAD) scripts/check_floorplan.tcl

# spare cell clusters, their clocks and the metal revision ties
check-spares: $(OUT)/4_place.odb check-spares-only

check-spares-only:
	@echo "check_spares: checking $(LEVEL)"
	$(OPENROAD) scripts/check_spares.tcl

# supply connectivity and static drop on the globally routed database
check-grid: $(OUT)/7_groute.odb check-grid-only

check-grid-only:
	$(OPENROAD) scripts/check_grid.tcl

# the clock network's cells, wire, insertion and power by level
.PHONY: clock-cost
clock-cost:
	$(OPENROAD) scripts/clock_cost.tcl

# clock insertion, skew and balance at both corners in both modes
check-clocks: $(OUT)/6_cts.odb check-clocks-only

check-clocks-only:
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    echo "check_clocks: checking $(LEVEL) $$corner $$mode"; \
	    CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Rewrite a stage's digest only when the content of its inputs changes, so
# that a fresh checkout with new file dates reruns nothing.
define digest
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

SETTINGS = flow/$(KIT).tcl
SDC = constraints/$(LEVEL)_func.sdc constraints/$(LEVEL).sdc
SHIFT_SDC = constraints/$(LEVEL)_shift.sdc
STAGE_TOOLS = flow/open.tcl $(SETTINGS) $(wildcard flow/$(KIT)_rc.tcl)

# synthesis
$(OUT)/synth.digest: $(wildcard rtl/*.sv rtl/$(KIT)/*.sv) flow/synth.tcl flow/abc.script $(SETTINGS) FORCE
	$(digest)

$(OUT)/synth.v: $(OUT)/synth.digest
	$(YOSYS) -q -l $(OUT)/synth.log -c flow/synth.tcl
	cat $(OUT)/synth.stat

# cells by unit and kind, as tabled in the specification
size-table: $(OUT)/synth.v
	$(YOSYS) -q -c scripts/size_table.tcl
	cat $(OUT)/size_table.rst

# scan flip-flops
$(OUT)/scan.digest: $(OUT)/synth.v flow/scan.tcl $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/1_scan.odb: $(OUT)/scan.digest
	$(OPENROAD) -log $(OUT)/scan.log flow/scan.tcl

# floorplan
$(OUT)/floorplan.digest: $(OUT)/1_scan.odb flow/floorplan.tcl $(wildcard flow/$(KIT)_tracks.tcl) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/2_floorplan.odb: $(OUT)/floorplan.digest
	$(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl

# power grid
$(OUT)/pdn.digest: $(OUT)/2_floorplan.odb flow/pdn.tcl $(wildcard flow/$(KIT)_stacks.tcl) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/3_pdn.odb: $(OUT)/pdn.digest
	$(OPENROAD) -log $(OUT)/pdn.log flow/pdn.tcl

# placement, followed on SG13G2 by the repair of weak drivers on long wires
PLACE_STEP = $(wildcard flow/$(KIT)_place.tcl)

$(OUT)/place.digest: $(OUT)/3_pdn.odb flow/place.tcl flow/spares.tcl $(PLACE_STEP) $(SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/4_place.odb: $(OUT)/place.digest
	$(OPENROAD) -log $(OUT)/place.log flow/place.tcl
	$(if $(PLACE_STEP),$(OPENROAD) -log $(OUT)/place_drivers.log $(PLACE_STEP))

# scan chains
.PHONY: stitch check-scan
stitch: $(OUT)/5_stitch.odb

$(OUT)/stitch.digest: $(OUT)/4_place.odb flow/stitch.tcl $(SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/5_stitch.odb: $(OUT)/stitch.digest
	$(OPENROAD) -log $(OUT)/stitch.log flow/stitch.tcl

check-scan: $(OUT)/5_stitch.odb
	scripts/check_scan

# clock trees
# SG13G2 builds its clock network in stages of its own: the clock gates
# split to bank size, the trunk from the clock pins to eight taps, and then
# the local trees below each tap. ASAP7 builds its trees in one stage.
ifeq ($(KIT),sg13g2)
CTS_INPUT = $(OUT)/6_trunk.odb
CTS_SCRIPT = flow/sg13g2_cts.tcl
CTS_HELPERS = flow/sg13g2_clock.tcl

.PHONY: gates trunk
gates: $(OUT)/6_gates.odb
trunk: $(OUT)/6_trunk.odb

$(OUT)/gates.digest: $(OUT)/5_stitch.odb flow/sg13g2_gates.tcl flow/sg13g2_clock.tcl $(SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/6_gates.odb: $(OUT)/gates.digest
	$(OPENROAD) -log $(OUT)/gates.log flow/sg13g2_gates.tcl

$(OUT)/trunk.digest: $(OUT)/6_gates.odb flow/sg13g2_trunk.tcl $(SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/6_trunk.odb: $(OUT)/trunk.digest
	$(OPENROAD) -log $(OUT)/trunk.log flow/sg13g2_trunk.tcl
else
CTS_INPUT = $(OUT)/5_stitch.odb
CTS_SCRIPT = flow/cts.tcl
endif
export CTS_INPUT

$(OUT)/cts.digest: $(CTS_INPUT) $(CTS_SCRIPT) $(CTS_HELPERS) $(SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/6_cts.odb: $(OUT)/cts.digest
	$(OPENROAD) -log $(OUT)/cts.log $(CTS_SCRIPT)

# global routing
$(OUT)/groute.digest: $(OUT)/6_cts.odb flow/groute.tcl flow/post_route.tcl $(SDC) $(SHIFT_SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/7_groute.odb: $(OUT)/groute.digest
	$(OPENROAD) -log $(OUT)/groute.log flow/groute.tcl

# detailed routing, at a thread count of its own
ROUTE_THREADS ?= 8
export ROUTE_THREADS
.PHONY: route final gds views
route: $(OUT)/8_route.odb

$(OUT)/route.digest: $(OUT)/7_groute.odb flow/route.tcl $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/8_route.odb: $(OUT)/route.digest
	$(OPENROAD) -log $(OUT)/route.log flow/route.tcl

# repair on extracted parasitics after routing, which keeps the best of its
# input and its rounds
.PHONY: eco
eco: $(OUT)/8_eco.odb

$(OUT)/eco.digest: $(OUT)/8_route.odb flow/eco.tcl flow/post_route.tcl flow/extract.tcl $(SDC) $(SHIFT_SDC) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/8_eco.odb: $(OUT)/eco.digest
	$(OPENROAD) -log $(OUT)/eco.log flow/eco.tcl

# leakage-recovery ECO: Vt swaps on the closed ASAP7 database, which the
# final stage then takes in place of fill
ECO_BASE_wus_asap7_eco = wus_asap7
ECO_BASE = $(ECO_BASE_$(LEVEL))
ECO_START = $(if $(ECO_BASE),build/$(ECO_BASE)/final.odb)
FINAL_INPUT = $(if $(ECO_BASE),$(OUT)/9_leakage.odb,$(OUT)/9_fill.odb)
export ECO_START FINAL_INPUT

.PHONY: leakage-eco
leakage-eco: $(OUT)/9_leakage.odb

ifneq ($(ECO_BASE),)
$(ECO_START): FORCE
	$(MAKE) final LEVEL=$(ECO_BASE)
endif

$(OUT)/leakage.digest: $(ECO_START) flow/leakage.tcl flow/post_route.tcl flow/extract.tcl $(if $(ECO_BASE),$(wildcard constraints/$(ECO_BASE)*.sdc)) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/9_leakage.odb: $(OUT)/leakage.digest
	$(OPENROAD) -log $(OUT)/leakage.log flow/leakage.tcl

# fill
.PHONY: fill
fill: $(OUT)/9_fill.odb

$(OUT)/fill.digest: $(OUT)/8_eco.odb flow/fill.tcl $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/9_fill.odb: $(OUT)/fill.digest
	$(OPENROAD) -log $(OUT)/fill.log flow/fill.tcl

# final database and DEF
final: $(OUT)/final.odb

$(OUT)/final.digest: $(FINAL_INPUT) flow/final.tcl $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/final.odb: $(OUT)/final.digest
	$(OPENROAD) -log $(OUT)/final.log flow/final.tcl

# GDS from the final DEF and the kit's cell layouts
gds: $(OUT)/final.gds

$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py
	$${PYTHON_EXE:-python3} flow/gds.py

# hand-off views from the final database
VIEWS ?= $(OUT)/views
CORNERS = slow typical fast
MODES = func shift
MODELS = $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)

# An ECO level keeps the constraints of the level that it changes
VIEW_SDC = $(firstword $(foreach name,$(LEVEL) $(LEVEL:_eco=),$(if $(wildcard constraints/$(name)_func.sdc),$(name))))

views: $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v $(MODELS) \
       $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef) \
       $(foreach mode,$(MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc)
	ls -l $(VIEWS)

$(VIEWS)/$(LEVEL).gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL)_power.v &: $(OUT)/final.odb flow/abstract.tcl $(STAGE_TOOLS)
	@mkdir -p $(@D)
	VIEWS=$(VIEWS) $(OPENROAD) -log $(OUT)/views_abstract.log flow/abstract.tcl

# parasitics, extracted once as at sign-off and scaled for each corner by
# the kit's capacitance scale
$(VIEWS)/$(LEVEL)_typical.spef: $(OUT)/final.odb flow/extract.tcl $(SETTINGS)
	@mkdir -p $(@D)
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(OUT)/views_extract.log flow/extract.tcl

$(VIEWS)/$(LEVEL)_slow.spef $(VIEWS)/$(LEVEL)_fast.spef: $(VIEWS)/$(LEVEL)_%.spef: $(VIEWS)/$(LEVEL)_typical.spef flow/corner_spef.tcl flow/post_route.tcl $(SETTINGS)
	VIEWS=$(VIEWS) CORNER=$* tclsh flow/corner_spef.tcl

# constraints by mode, each with the common part read in, so that the file
# stands alone
$(VIEWS)/$(LEVEL)_%.sdc: constraints/$(VIEW_SDC)_%.sdc constraints/$(VIEW_SDC).sdc
	@mkdir -p $(@D)
	sed -e '\|^source constraints/$(VIEW_SDC).sdc$$|{r constraints/$(VIEW_SDC).sdc' -e 'd;}' $< > $@
	! grep -n '^source constraints/' $@

# timing models, each in a session with only its own corner loaded; each
# session also writes the corner's model of earliest arrivals (_min.lib)
$(MODELS): $(VIEWS)/$(LEVEL)_%.lib: $(OUT)/final.odb $(VIEWS)/$(LEVEL)_%.spef $(VIEWS)/$(LEVEL)_func.sdc flow/views.tcl flow/corner.tcl $(SETTINGS)
	VIEWS=$(VIEWS) CORNER=$* $(OPENROAD) -log $(OUT)/views_$*.log flow/views.tcl

# the views' own test: pins, timing models against the flat block, and
# pin shapes against the GDS
.PHONY: check-views check-views-only
check-views: views check-views-only

check-views-only:
	$${PYTHON_EXE:-python3} scripts/check_views

# ---------------------------------------------------------------------------
# Metal-only ECO trial
#
# LEVEL=wus_asap7_metal and LEVEL=wus_sg13g2_metal patch a copy of the RTL
# and bench (eco/), synthesize the copy, and make the same change in metal
# alone on a scratch copy of the released database. These levels stay out
# of the signoff target and are not released.
METAL_LEVELS = wus_asap7_metal wus_sg13g2_metal
KIT_wus_asap7_metal = asap7
KIT_wus_sg13g2_metal = sg13g2
METAL_START_wus_asap7_metal = build/wus_asap7_eco/final.odb
METAL_START_wus_sg13g2_metal = build/wus_sg13g2/final.odb
METAL_PATCH = eco/metal_revision.patch

# The changed nets route below the layers that the trial's sign-off holds
# frozen. The moved load needs the slack that a spare pair at the spare
# bound's distance costs.
METAL_TOP_LAYER_asap7 = M4
METAL_TOP_LAYER_sg13g2 = Metal3
METAL_SLACK_NS_asap7 = 0.3
METAL_SLACK_NS_sg13g2 = 1.0

.PHONY: metal metal-source metal-synth metal-eco
metal: metal-synth metal-eco

ifneq ($(filter $(LEVEL),$(METAL_LEVELS)),)
METAL_BASE = $(LEVEL:_metal=)
METAL_START = $(METAL_START_$(LEVEL))
METAL_TOP_LAYER = $(METAL_TOP_LAYER_$(KIT))
METAL_SLACK_NS = $(METAL_SLACK_NS_$(KIT))
export METAL_TOP_LAYER METAL_SLACK_NS

metal-source: $(OUT)/design.json
metal-synth: $(OUT)/synth.stat
metal-eco: $(OUT)/metal_eco.rpt

# patched copy of the RTL, bench and design files, with a design file for
# sign-off that names the copy
$(OUT)/source.digest: $(METAL_PATCH) $(wildcard rtl/*.sv rtl/$(KIT)/*.sv tb/*.sv designs/$(METAL_BASE).json) FORCE
	$(digest)

$(OUT)/design.json: $(OUT)/source.digest
	rm -rf $(OUT)/src
	mkdir -p $(OUT)/src
	cp -r rtl tb designs $(OUT)/src/
	patch -p1 --forward --no-backup-if-mismatch -d $(OUT)/src < $(METAL_PATCH)
	sed -e 's|"rtl/|"$(OUT)/src/rtl/|' -e 's|"tb/|"$(OUT)/src/tb/|' $(OUT)/src/designs/$(METAL_BASE).json > $@

# synthesis of the patched copy, run inside it because the script reads
# rtl/ from its working folder
$(OUT)/metal_synth.digest: $(OUT)/source.digest flow/synth.tcl flow/abc.script $(SETTINGS) FORCE
	$(digest)

$(OUT)/synth.stat: $(OUT)/metal_synth.digest $(OUT)/design.json
	ln -sfn $(CURDIR)/flow $(OUT)/src/flow
	cd $(OUT)/src && OUT=.. $(YOSYS) -q -l ../synth.log -c flow/synth.tcl
	cat $(OUT)/synth.stat

# the change on a scratch copy of the start database: connections, routing
# of the changed nets with every other net held, spliced into the patched
# DEF and checked there, the final database and the GDS. A round whose
# check finds a violation on a changed net covers that spot in the next
# round. Each round routes in a session of its own, because the router
# ignored a cover added after its first run in the same session.
$(OUT)/metal.digest: $(METAL_START) flow/metal_eco.tcl flow/metal_route.tcl flow/metal_splice.py flow/metal_check.tcl flow/metal_final.tcl \
                     flow/post_route.tcl flow/extract.tcl flow/gds.py $(wildcard constraints/$(METAL_BASE)*.sdc) $(STAGE_TOOLS) FORCE
	$(digest)

$(OUT)/metal_eco.rpt: $(OUT)/metal.digest
	rm -f $(OUT)/final.odb $(OUT)/final.def $(OUT)/final.gds
	cp $(METAL_START) $(OUT)/0_start.odb
	METAL_START=$(OUT)/0_start.odb $(OPENROAD) -log $(OUT)/metal_eco.log flow/metal_eco.tcl
	rm -f $(OUT)/metal_keep_out.txt $(OUT)/metal_route_*.log $(OUT)/metal_check_*.log
	for round in 1 2 3; do \
	  echo "Routing round $$round"; \
	  $(OPENROAD) -log $(OUT)/metal_route_$$round.log flow/metal_route.tcl || exit 1; \
	  $${PYTHON_EXE:-python3} flow/metal_splice.py || exit 1; \
	  $(OPENROAD) -log $(OUT)/metal_check_$$round.log flow/metal_check.tcl || exit 1; \
	  [ -s $(OUT)/metal_check.txt ] || break; \
	  [ $$round -lt 3 ] || { echo "violations on the changed nets after $$round rounds" >&2; exit 1; }; \
	  cat $(OUT)/metal_check.txt >> $(OUT)/metal_keep_out.txt; \
	done
	$(OPENROAD) -log $(OUT)/metal_final.log flow/metal_final.tcl
	$${PYTHON_EXE:-python3} flow/gds.py
	cat $@
else
metal-source metal-synth metal-eco:
	@echo "make $@ needs LEVEL set to one of $(METAL_LEVELS)" >&2
	@exit 1
endif
