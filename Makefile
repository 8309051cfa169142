# Habanera-QRD implementation flow
#   make synth | floorplan | place        both levels
#   make qrd_tile-place                   one level, one stage
#   make qrd_tile-cts | -grt | -route | -eco | -finish | -gds
#   make qrd_top-cts | -grt | -route | -eco | -finish | -gds
#   make views, qrd_top-views             the tile's and the top's hand-off views
#   make early                            signoff --early on each level
#   make signoff                          every level rebuilt to GDS, whole signoff runs, own checks
#   make check-reset, check-scan          own gate-level checks (Habanera-QRD verification, Gate-level checks)
#   make check-flat-timing, check-tile-models, check-clock-plan, check-utilization
#                                         own checks of what signoff leaves out

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS := qrd_tile qrd_top
BUILD ?= build
DESIGNS ?= designs
PERIOD_NS ?= 7.44
THREADS ?= 8
CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))
YOSYS_CPUS ?= $(CPUS)

# ABC hangs on a long TMPDIR, so Yosys runs with the system's default.
YOSYS := env -u TMPDIR taskset -c $(YOSYS_CPUS) yosys
OPENROAD := taskset -c $(CPUS) openroad -no_init -exit -threads $(THREADS)

RTL := $(wildcard rtl/*.sv)
COMMON := flow/common/setup.tcl

.PHONY: all synth floorplan place views early signoff clean check-reset check-reset-damage check-scan check-scan-damage \
    check-flat-timing check-tile-models check-clock-plan check-utilization check-small-cases check-tm2-spacing check-tm2-spacing-case check-abutment check-abutment-case check-bench-damage check-clock-gating $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-early $(level)-signoff) \
    $(foreach stage,cts grt route eco finish gds views,qrd_tile-$(stage) qrd_top-$(stage))
all: place

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
views: qrd_tile-gds qrd_top-gds qrd_tile-views qrd_top-views
early: $(foreach level,$(LEVELS),$(level)-early)

# Synthesis
$(BUILD)/qrd_tile/synth.v: $(RTL) $(DESIGNS)/qrd_tile.json flow/common/synth.tcl flow/common/abc.script
	mkdir -p $(@D)
	DESIGN_JSON=$(DESIGNS)/qrd_tile.json OUT_DIR=$(@D) PERIOD_NS=$(PERIOD_NS) \
	    $(YOSYS) -c flow/common/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/reports/synth_figures.txt

$(BUILD)/qrd_top/synth.v: $(RTL) $(DESIGNS)/qrd_top.json flow/common/synth.tcl flow/common/abc.script $(BUILD)/qrd_tile/synth.v
	mkdir -p $(@D)
	DESIGN_JSON=$(DESIGNS)/qrd_top.json OUT_DIR=$(@D) PERIOD_NS=$(PERIOD_NS) \
	    HARD_BLOCKS="qrd_tile $(BUILD)/qrd_tile/synth.v" \
	    $(YOSYS) -c flow/common/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/reports/synth_figures.txt

# Physical stages, one OpenROAD session each. The top takes the tile's views
# and layout from TILE_BUILD.
TILE_BUILD ?= $(BUILD)/qrd_tile
TILE_LIBS := $(foreach corner,slow fast,$(TILE_BUILD)/views/qrd_tile_$(corner).lib)
define stage
$(BUILD)/$(1)/$(2).odb: $(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(COMMON) $(4)
	BUILD_DIR=$(BUILD)/$(1) TILE_BUILD=$(TILE_BUILD) $(OPENROAD) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { grep -E "Error|ERROR" $(BUILD)/$(1)/$(2).log | tail -20; exit 1; }
endef

$(eval $(call stage,qrd_tile,floorplan,$(BUILD)/qrd_tile/synth.v,constraints/qrd_tile_func.sdc flow/qrd_tile/pins.tcl))
$(eval $(call stage,qrd_tile,pdn,$(BUILD)/qrd_tile/floorplan.odb))
$(eval $(call stage,qrd_tile,place,$(BUILD)/qrd_tile/pdn.odb))
$(eval $(call stage,qrd_tile,cts,$(BUILD)/qrd_tile/place.odb))
$(eval $(call stage,qrd_tile,grt,$(BUILD)/qrd_tile/cts.odb))
$(eval $(call stage,qrd_tile,route,$(BUILD)/qrd_tile/grt.odb))
$(eval $(call stage,qrd_tile,eco,$(BUILD)/qrd_tile/route.odb))

# Fill and the final database, netlists, DEF and SPEF
define finish
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.odb flow/$(1)/finish.tcl flow/$(1)/setup.tcl $(COMMON)
	BUILD_DIR=$(BUILD)/$(1) TILE_BUILD=$(TILE_BUILD) $(OPENROAD) flow/$(1)/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1 \
	    || { grep -E "Error|ERROR" $(BUILD)/$(1)/finish.log | tail -20; exit 1; }
endef

# GDS: the DEF's wiring merged with the cell and macro layouts named in $(3),
# whose LEFs are $(2). The technology file names the LEFs relative to the
# DEF's folder. Cells that match $(4) may stay empty.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
define gds
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(3)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_PLATFORM)/sg13g2.lyt \
	    --output $$(@D)/klayout.lyt --reference-dir $$(@D) --map-files $(KLAYOUT_PLATFORM)/sg13g2.map \
	    --lef-files $(KIT_REF)/lef/sg13g2_tech.lef $(KIT_REF)/lef/sg13g2_stdcell.lef $(2)
	GDS_ALLOW_EMPTY="$(4)" taskset -c $(CPUS) klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/final.def \
	    -rd in_files="$(KIT_REF)/gds/sg13g2_stdcell.gds $(3)" -rd seal_file= -rd out_file=$$@ \
	    -rd tech_file=$$(@D)/klayout.lyt -rd layer_map=$(KLAYOUT_PLATFORM)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/gds.log 2>&1 || { grep -E "ERROR|Error" $$(@D)/gds.log | tail -20; exit 1; }
endef

$(eval $(call finish,qrd_tile))
$(eval $(call gds,qrd_tile))
$(eval $(call stage,qrd_top,floorplan,$(BUILD)/qrd_top/synth.v $(BUILD)/qrd_tile/views/qrd_tile.lef,constraints/qrd_top_func.sdc))
$(eval $(call stage,qrd_top,pdn,$(BUILD)/qrd_top/floorplan.odb))
$(eval $(call stage,qrd_top,place,$(BUILD)/qrd_top/pdn.odb))
$(eval $(call stage,qrd_top,cts,$(BUILD)/qrd_top/place.odb,$(TILE_LIBS)))
$(eval $(call stage,qrd_top,grt,$(BUILD)/qrd_top/cts.odb))
$(eval $(call stage,qrd_top,route,$(BUILD)/qrd_top/grt.odb))
$(eval $(call stage,qrd_top,eco,$(BUILD)/qrd_top/route.odb))
$(eval $(call finish,qrd_top))

# The top's GDS takes the tile's layout once the tile has one. Until then the
# tile stays an empty cell, and the GDS is incomplete. The kit's SRAM layouts
# leave their bit-cell kit's edge and corner cells empty.
TOP_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TILE_GDS := $(wildcard $(TILE_BUILD)/final.gds)
$(eval $(call gds,qrd_top,$(foreach macro,$(TOP_MACROS),$(SRAM_REF)/lef/$(macro).lef) $(TILE_BUILD)/views/qrd_tile.lef,\
    $(foreach macro,$(TOP_MACROS),$(SRAM_REF)/gds/$(macro).gds) $(TILE_GDS),RM_IHPSG13_.P_BITKIT_16x2_.*$(if $(TILE_GDS),,|qrd_tile)))

# The top's hand-off views
$(BUILD)/qrd_top/views/qrd_top.lef: $(BUILD)/qrd_top/final.gds flow/qrd_top/views.tcl constraints/qrd_top_func.sdc \
    constraints/qrd_top_shift.sdc | qrd_tile-views
	BUILD_DIR=$(BUILD)/qrd_top TILE_BUILD=$(TILE_BUILD) $(OPENROAD) flow/qrd_top/views.tcl > $(BUILD)/qrd_top/views.log 2>&1 \
	    || { grep -E "Error|ERROR" $(BUILD)/qrd_top/views.log | tail -20; exit 1; }
	$(if $(TILE_GDS),,@echo "qrd_top: no tile GDS in $(TILE_BUILD), so the top's GDS holds the tile as an empty cell")

# Abstract, timing and netlist views of the tile for the top. TILE_VIEWS=place
# gives early views from the placed database.
TILE_VIEWS ?= final
$(BUILD)/qrd_tile/views/qrd_tile.lef: $(BUILD)/qrd_tile/$(TILE_VIEWS).odb flow/qrd_tile/views.tcl flow/qrd_tile/model.tcl \
    scripts/tile_liberty.py constraints/qrd_tile_func.sdc constraints/qrd_tile_shift.sdc
	BUILD_DIR=$(BUILD)/qrd_tile VIEW_STAGE=$(TILE_VIEWS) $(OPENROAD) flow/qrd_tile/views.tcl > $(BUILD)/qrd_tile/views.log 2>&1 \
	    || { grep -E "Error|ERROR" $(BUILD)/qrd_tile/views.log | tail -20; exit 1; }

$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/place.odb))
$(foreach level,$(LEVELS),$(foreach stage,cts grt route eco,$(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).odb)))
$(foreach level,$(LEVELS),$(eval $(level)-finish: $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: $(BUILD)/$(level)/final.gds))
qrd_tile-views: $(BUILD)/qrd_tile/views/qrd_tile.lef
qrd_top-views: $(BUILD)/qrd_top/views/qrd_top.lef

# Sign-off: constraints before routing, whole runs once a level has a final layout
qrd_tile-early: $(BUILD)/qrd_tile/place.odb
	signoff run signoff/qrd_tile.toml --early $<

qrd_top-early: $(BUILD)/qrd_top/synth.v
	signoff run signoff/qrd_top.toml --early $<

qrd_tile-signoff: $(BUILD)/qrd_tile/final.gds
	signoff run signoff/qrd_tile.toml

# The top's sign-off counts the tile's whole run, so the tile goes first.
qrd_top-signoff: $(BUILD)/qrd_top/final.gds qrd_tile-signoff
	signoff run signoff/qrd_top.toml

# Everything from the sources: both levels to GDS with their ECOs, the
# hand-off views, a whole run on each level, then every own check. Every
# step runs even after a failure, and any failure fails the target. The
# tile's whole run goes first, since the top's counts it. The model check
# goes before the other hierarchy checks: its flat sessions also serve them.
OWN_CHECKS := check-reset check-clock-gating check-utilization check-tile-models check-flat-timing check-clock-plan \
    check-tm2-spacing check-abutment
signoff: views
	status=0; \
	signoff run signoff/qrd_tile.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/qrd_top.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory check-scan LEVEL=qrd_top NETLIST="$(BUILD)/qrd_top/final.v $(BUILD)/qrd_tile/final.v" \
	    || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Own checks on gate-level netlists: reset and scan shift simulations
CHECK_CPUS ?= $(CPUS)
CHECK := taskset -c $(CHECK_CPUS) python3
LEVEL ?= qrd_tile
NETLIST ?= $(BUILD)/$(LEVEL)/place.v $(if $(filter qrd_top,$(LEVEL)),$(BUILD)/qrd_tile/place.v)

check-reset: $(BUILD)/qrd_tile/synth.v $(BUILD)/qrd_top/synth.v
	$(CHECK) scripts/check_reset.py qrd_tile $(BUILD)/qrd_tile/synth.v
	$(CHECK) scripts/check_reset.py qrd_top $(BUILD)/qrd_top/synth.v $(BUILD)/qrd_tile/synth.v

check-reset-damage: $(BUILD)/qrd_tile/synth.v $(BUILD)/qrd_top/synth.v
	$(CHECK) scripts/check_reset.py qrd_top --damage $(BUILD)/qrd_top/synth.v $(BUILD)/qrd_tile/synth.v

check-scan:
	$(CHECK) scripts/check_scan.py $(LEVEL) $(NETLIST)

check-scan-damage:
	$(CHECK) scripts/check_scan.py $(LEVEL) $(NETLIST) --damage cut
	$(CHECK) scripts/check_scan.py $(LEVEL) $(NETLIST) --damage swap

# Own checks across the hierarchy: flat timing of the top with every tile,
# the tile's Liberty models against it, and the clock plan. They read the
# final netlists and SPEF. ESTIMATED=1 estimates parasitics from the placed
# databases instead, for work before extraction.
ESTIMATED ?= 0
TOP_ODB ?= $(BUILD)/qrd_top/place.odb
TILE_ODB ?= $(BUILD)/qrd_tile/cts.odb
TOP_NETLIST ?= $(if $(filter 1,$(ESTIMATED)),$(TOP_ODB:.odb=.v),$(BUILD)/qrd_top/final.v)
TILE_NETLIST ?= $(if $(filter 1,$(ESTIMATED)),$(TILE_ODB:.odb=.v),$(BUILD)/qrd_tile/final.v)
# {corner} in a SPEF path stands for slow, typical or fast. The flow writes
# each corner's copy of the extracted SPEF with sign-off's scaling.
TOP_SPEF ?= $(BUILD)/qrd_top/final.{corner}.spef
TILE_SPEF ?= $(BUILD)/qrd_tile/final.{corner}.spef
TILE_LIB ?= $(BUILD)/qrd_tile/views/qrd_tile_{corner}.lib
PARASITICS = $(if $(filter 1,$(ESTIMATED)),--estimated-parasitics --top-odb $(TOP_ODB) --tile-odb $(TILE_ODB),--top-spef $(TOP_SPEF) --tile-spef $(TILE_SPEF))
HIERARCHY = $(CHECK) scripts/check_hierarchy.py
HIERARCHY_ARGS = --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --tile-lib '$(TILE_LIB)' $(PARASITICS) \
    --mode func=constraints/qrd_top_func.sdc --mode shift=constraints/qrd_top_shift.sdc \
    --work $(BUILD)/checks/hierarchy$(if $(filter 1,$(ESTIMATED)),_estimated)

check-flat-timing:
	$(HIERARCHY) timing $(HIERARCHY_ARGS)

check-tile-models:
	$(HIERARCHY) models $(HIERARCHY_ARGS)

check-clock-plan:
	$(HIERARCHY) clocks $(HIERARCHY_ARGS)

# Tile utilization: standard-cell area over the core, at the floorplan
check-utilization:
	FLOORPLAN=$(BUILD)/qrd_tile/floorplan.odb PLACED=$(BUILD)/qrd_tile/place.odb TARGET_PCT=62 \
	    taskset -c $(CHECK_CPUS) openroad -no_init -exit scripts/check_utilization.tcl

# TopMetal2 spacing beside wide lines (TM2.bR) on the final top, and on its bad case
check-tm2-spacing: $(BUILD)/qrd_top/final.gds
	$(CHECK) scripts/check_tm2_spacing.py $(BUILD)/qrd_top/final.gds

check-tm2-spacing-case:
	mkdir -p $(BUILD)/checks/tm2_spacing
	python3 tests/cases/tm2_spacing_case.py $(BUILD)/checks/tm2_spacing/case.gds
	if $(CHECK) scripts/check_tm2_spacing.py $(BUILD)/checks/tm2_spacing/case.gds > $(BUILD)/checks/tm2_spacing/case.txt; then exit 1; fi
	grep -q "^TM2 SPACING FAIL: violations 1$$" $(BUILD)/checks/tm2_spacing/case.txt
	python3 tests/cases/tm2_spacing_case.py --clean $(BUILD)/checks/tm2_spacing/clean.gds
	$(CHECK) scripts/check_tm2_spacing.py $(BUILD)/checks/tm2_spacing/clean.gds

# Two tiles abutted: the kit's deck on the seam and NW.b1 against a neighbour on another net
check-abutment: $(BUILD)/qrd_tile/final.gds
	$(CHECK) scripts/check_abutment.py $(BUILD)/qrd_tile/final.gds --out $(BUILD)/checks/abutment --threads 2

check-abutment-case:
	mkdir -p $(BUILD)/checks/abutment_case
	python3 tests/cases/abutment_tile.py $(BUILD)/checks/abutment_case/old.gds --row-end-margin 0.96
	if $(CHECK) scripts/check_abutment.py $(BUILD)/checks/abutment_case/old.gds --out $(BUILD)/checks/abutment_case/old > $(BUILD)/checks/abutment_case/old.txt; then exit 1; fi
	grep -q "^ABUTMENT FAIL: 10 deck markers at the seam, 10 NWell strips" $(BUILD)/checks/abutment_case/old.txt
	python3 tests/cases/abutment_tile.py $(BUILD)/checks/abutment_case/new.gds --row-end-margin 1.44
	$(CHECK) scripts/check_abutment.py $(BUILD)/checks/abutment_case/new.gds --out $(BUILD)/checks/abutment_case/new

# Share of flops behind a clock gate at each synthesized level
check-clock-gating: $(BUILD)/qrd_tile/synth.v $(BUILD)/qrd_top/synth.v
	status=0; \
	$(CHECK) scripts/check_clock_gating.py qrd_tile $(BUILD)/qrd_tile/synth.v || status=1; \
	$(CHECK) scripts/check_clock_gating.py qrd_top $(BUILD)/qrd_top/synth.v || status=1; \
	exit $$status

# The bench's checks on damaged copies of the RTL
check-bench-damage:
	taskset -c $(CHECK_CPUS) bash tests/cases/bench_damage.sh $(BUILD)/checks/bench_damage

# The same checks on small cases, good and damaged
check-small-cases:
	taskset -c $(CHECK_CPUS) bash tests/cases/hierarchy_small.sh $(BUILD)/checks/small_cases

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
