# Habanera-QRD implementation flow
#   make synth | floorplan | place        both levels
#   make qrd_tile-place                   one level, one stage
#   make early                            signoff --early on each level
#   make signoff                          whole signoff runs, once layouts exist
#   make check-reset, check-scan          own gate-level checks (Habanera-QRD verification, Gate-level checks)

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

.PHONY: all synth floorplan place views early signoff clean check-reset check-reset-damage check-scan check-scan-damage $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-early $(level)-signoff)
all: place

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
views: $(BUILD)/qrd_tile/views/qrd_tile.lef
early: $(foreach level,$(LEVELS),$(level)-early)
signoff: $(foreach level,$(LEVELS),$(level)-signoff)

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

# Physical stages, one OpenROAD session each
define stage
$(BUILD)/$(1)/$(2).odb: $(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(COMMON) $(4)
	BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { grep -E "Error|ERROR" $(BUILD)/$(1)/$(2).log | tail -20; exit 1; }
endef

$(eval $(call stage,qrd_tile,floorplan,$(BUILD)/qrd_tile/synth.v,constraints/qrd_tile_func.sdc flow/qrd_tile/pins.tcl))
$(eval $(call stage,qrd_tile,pdn,$(BUILD)/qrd_tile/floorplan.odb))
$(eval $(call stage,qrd_tile,place,$(BUILD)/qrd_tile/pdn.odb))
$(eval $(call stage,qrd_top,floorplan,$(BUILD)/qrd_top/synth.v $(BUILD)/qrd_tile/views/qrd_tile.lef,constraints/qrd_top_func.sdc))
$(eval $(call stage,qrd_top,pdn,$(BUILD)/qrd_top/floorplan.odb))
$(eval $(call stage,qrd_top,place,$(BUILD)/qrd_top/pdn.odb))

# Abstract and timing views of the tile for the top, from its latest database
$(BUILD)/qrd_tile/views/qrd_tile.lef: $(BUILD)/qrd_tile/place.odb flow/qrd_tile/views.tcl
	BUILD_DIR=$(BUILD)/qrd_tile $(OPENROAD) flow/qrd_tile/views.tcl > $(BUILD)/qrd_tile/views.log 2>&1 \
	    || { grep -E "Error|ERROR" $(BUILD)/qrd_tile/views.log | tail -20; exit 1; }

$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/place.odb))

# Sign-off: constraints before routing, whole runs once a level has a final layout
qrd_tile-early: $(BUILD)/qrd_tile/place.odb
	signoff run signoff/qrd_tile.toml --early $<

qrd_top-early: $(BUILD)/qrd_top/synth.v
	signoff run signoff/qrd_top.toml --early $<

$(foreach level,$(LEVELS),$(eval $(level)-signoff: ; @test -f $(BUILD)/$(level)/final.odb -a -f $(BUILD)/$(level)/final.gds \
	|| { echo "$(level): no final database or GDS yet; the flow ends at placement (make $(level)-place, make $(level)-early)"; exit 1; } ; \
	signoff run signoff/$(level).toml))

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

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
