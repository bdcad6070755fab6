# ----------------------------------------------------------------------------
# power.mk
# Power by group and by unit from the bench's activity
# ----------------------------------------------------------------------------

# Any routed build folder that holds 9_final.odb, final/, scan_chains.tsv
# and the patched bench in src/, for example:
#   make power_units PU_BUILD=build/yushan_est_1125 PU_TEST=workload PU_SIGNOFF_MW=91.02
PU_BUILD      ?= build/yushan_est_1125
PU_TEST       ?= workload
PU_PERIOD     ?= 0.88888
PU_OUT        ?= $(PU_BUILD)/power
PU_SDC        ?= constraints/1125/func.sdc
PU_BENCH      ?= $(PU_BUILD)/src/tb/yushan_est_tb.sv
PU_SRAM_MODEL ?= $(PU_BUILD)/src/tb/fakeram7_256x256.sv
PU_SIGNOFF_MW ?=
PU_THREADS    ?= 4
# Share of the cells' signal pins that must take their activity from the
# simulation, or from the clock on ungated clock nets
PU_MIN_ANNOTATED ?= 0.95

PU_NETLIST := $(PU_BUILD)/final/yushan_est.v
PU_DB      := $(PU_BUILD)/9_final.odb
PU_SPEF    := $(PU_BUILD)/final/yushan_est.spef
PU_SIM     := $(PU_OUT)/sim
PU_CASE    := $(PU_OUT)/$(PU_TEST)

PU_SIM_INPUTS   := $(PU_NETLIST) $(PU_BUILD)/scan_chains.tsv $(PU_BENCH) $(PU_SRAM_MODEL) \
                   tests/scan_shift/prepare.py
PU_POWER_INPUTS := $(PU_DB) $(PU_SPEF) $(PU_SDC) flow/power_by_unit.tcl flow/power_by_unit.py

.PHONY: power_units power_activity

power_units: $(PU_CASE)/summary.txt
	cat $<

power_activity: $(PU_CASE)/activity.saif

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# The build folder is only read: its files are hashed here rather than named
# as prerequisites, which would let make rebuild that folder's stages.
pu_need = @for file in $(1); do test -e $$file || { echo "$$file is missing"; exit 1; }; done

$(PU_OUT)/stamps/sim.md5: FORCE
	$(call pu_need,$(PU_SIM_INPUTS))
	@mkdir -p $(@D)
	@md5sum $(PU_SIM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PU_OUT)/stamps/power.md5: FORCE
	$(call pu_need,$(PU_POWER_INPUTS))
	@mkdir -p $(@D)
	@md5sum $(PU_POWER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PU_CASE)/run.txt: FORCE
	@mkdir -p $(@D)
	@echo "+test=$(PU_TEST) +period_ns=$(PU_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

# The kit's RVT cell models stand in for every flavour (tests/scan_shift),
# with 1 ps on the register outputs against races along the tree.
$(PU_SIM)/models/models.txt: $(PU_OUT)/stamps/sim.md5
	rm -rf $(PU_SIM) && mkdir -p $(PU_SIM)
	python3 tests/scan_shift/prepare.py --netlist $(PU_NETLIST) --chains $(PU_BUILD)/scan_chains.tsv \
	  --models $(SCAN_MODELS) --out $(@D)

# The simulator counts the toggles of the DUT's nets and writes them as
# SAIF, about three times faster than a trace of the verilated build. The
# run must pass the bench, or the activity is not the case's.
$(PU_CASE)/activity.saif: $(PU_SIM)/models/models.txt $(PU_CASE)/run.txt
	rm -f $@ $(@D)/activity.part
	stdbuf -oL $(POPPY) sim $$(sed 's/^/-v /' $<) -v $(PU_SRAM_MODEL) $(PU_NETLIST) $(PU_BENCH) \
	  --top yushan_est_tb --threads $(PU_THREADS) --activity $(@D)/activity.part \
	  --activity-scope yushan_est_tb.dut $$(cat $(@D)/run.txt) > $(@D)/sim.log 2>&1 \
	  || { grep -v warning: $(@D)/sim.log | tail -20; exit 1; }
	grep -E '^(run|FIGURE|BENCH)' $(@D)/sim.log
	grep -qx 'BENCH PASS' $(@D)/sim.log
	test -s $(@D)/activity.part
	mv $(@D)/activity.part $@

# ----------------------------------------------------------------------------
# Power at TT
# ----------------------------------------------------------------------------

$(PU_CASE)/summary.txt: $(PU_CASE)/activity.saif $(PU_OUT)/stamps/power.md5
	rm -rf $(PU_CASE)/tables $@
	POWER_DB=$(PU_DB) POWER_SPEF=$(PU_SPEF) POWER_SDC="$(PU_SDC)" POWER_SAIF=$< \
	  POWER_OUT=$(PU_CASE)/tables PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(PU_THREADS) -exit flow/power_by_unit.tcl > $(PU_CASE)/power.log 2>&1 \
	  || { grep -v STA-1212 $(PU_CASE)/power.log | tail -20; exit 1; }
	grep -q '^POWER TABLES WRITTEN' $(PU_CASE)/power.log
	python3 flow/power_by_unit.py --tables $(PU_CASE)/tables --case $(PU_TEST) --period-ns $(PU_PERIOD) \
	  --min-annotated $(PU_MIN_ANNOTATED) $(if $(PU_SIGNOFF_MW),--signoff-mw $(PU_SIGNOFF_MW)) \
	  > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
