# ----------------------------------------------------------------------------
# release_1_3.mk
# Release 1.3: the grade with gated SRAM and unit clocks
# ----------------------------------------------------------------------------

# Release 1.3 is a new base, built like the grade from its patched RTL with
# one more patch, at the grade's constraints. None of its files is an input
# of the earlier releases' or the grade's stages.
R13_BUILD  := build/yushan_est_1_3
R13_CONFIG := signoff/yushan_est_1_3.toml
R13_SRC    := $(R13_BUILD)/src
R13_RTL    := $(addprefix $(R13_SRC)/,$(RTL))
R13_VIEWS  := views/1_3
R13_MODEL  := tb/fakeram7_256x256_timed.sv
R13_LOGS   := $(R13_BUILD)/logs
R13_SDC    := constraints/1125/func.sdc
R13_SHIFT  := constraints/1125/shift.sdc
R13_SDCS   := constraints/1125/clocks.sdc $(R13_SDC) $(R13_SHIFT)
R13_DB     := $(R13_BUILD)/9_final.odb

.PHONY: r13_source r13_synth r13_place r13_final r13_gds r13_views r13_copy_views
.PHONY: r13_bench r13_equivalence r13_early signoff_1_3

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# Release 1.1's, 1.2's and the grade's patches, then release 1.3's
STAMP_r13_source = $(RTL) tb/yushan_est_tb.sv eco/rtl.patch eco/tb.patch \
                   eco/release_1_2.patch eco/grade_1125.patch eco/release_1_3.patch

r13_source: $(R13_SRC)/applied

$(R13_SRC)/applied: $(R13_BUILD)/stamps/r13_source.md5
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	cp -r rtl tb $(R13_SRC)/
	cd $(R13_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(R13_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	cd $(R13_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_2.patch
	cd $(R13_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/grade_1125.patch
	cd $(R13_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_3.patch
	touch $@

$(R13_RTL): $(R13_SRC)/applied ;

$(R13_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

# The layout reads this netlist, and sign-off's equiv check takes it as
# files.synth. SYNTH_SDC gives the script the grade's constraints.
STAMP_r13_synth = $(R13_SRC)/applied $(R13_RTL) tools/synth.tcl tools/gate_test_enable.py $(R13_SDCS)

r13_synth: $(R13_BUILD)/synth/yushan_est.v

$(R13_BUILD)/synth/yushan_est.v: $(R13_BUILD)/stamps/r13_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(R13_SDC) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(R13_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -q 'constraints $(CURDIR)/$(R13_SDC)$$' $(@D)/synth.log \
	  || { echo "release 1.3 synthesis did not read $(R13_SDC)"; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The grade's floorplan, grid, pin and scan scripts and settings, with
# release 1.3's build folder and netlist. GRADE_SETTINGS adds its SRAM gates
# and pin reference (flow/release_1_3.tcl). The routed
# database takes release 1.1's hold repair before fill, against sign-off's
# 10 ps at every corner in both modes.
R13_LAYOUT_ENV := BUILD_DIR=$(R13_BUILD) NETLIST=$(R13_BUILD)/synth/yushan_est.v \
                SDC_FILES=$(R13_SDC) SHIFT_SDC_FILES=$(R13_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                GRADE_SETTINGS=flow/release_1_3.tcl HOLD_INPUT=8_route HOLD_OUTPUT=8_hold FINISH_INPUT=8_hold

# $(1) stage, $(2) script, $(3) input, $(4) checks, $(5) further options
define r13_stage
STAMP_r13_$(1) = $(3) flow/$(2).tcl flow/settings.tcl flow/grade_1125.tcl flow/release_1_3.tcl flow/spares.tcl \
                 flow/eco_spares.tcl flow/sram_gates.tcl tools/run_stage.tcl $(R13_SDCS) views/1125/yushan_est.lef

$(R13_BUILD)/$(1).odb: $(R13_BUILD)/stamps/r13_$(1).md5
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(4)" \
	  $(LAYPNR) --run-record $(R13_LOGS)/$(1).json $(5) -exit tools/run_stage.tcl \
	  > $(R13_LOGS)/$(1).log 2>&1 || { tail -40 $(R13_LOGS)/$(1).log; exit 1; }

$(R13_BUILD)/$(1).def: $(R13_BUILD)/$(1).odb ;
endef

$(eval $(call r13_stage,1_floorplan,floorplan,$(R13_BUILD)/synth/yushan_est.v,clocked timed,--no-guess))
$(eval $(call r13_stage,2_power_grid,power_grid,$(R13_BUILD)/1_floorplan.odb,power_grid,--no-guess))
$(eval $(call r13_stage,3_scan_swap,scan_swap,$(R13_BUILD)/2_power_grid.odb,power_grid,--no-guess))
$(eval $(call r13_stage,4_global_place,global_place,$(R13_BUILD)/3_scan_swap.odb,clocked,--no-guess))
$(eval $(call r13_stage,5_scan_stitch,scan_stitch,$(R13_BUILD)/4_global_place.odb,,--no-guess))
$(eval $(call r13_stage,6_place,place,$(R13_BUILD)/5_scan_stitch.odb,placement power_grid clocked timed,--no-guess))
$(eval $(call r13_stage,7_cts,cts,$(R13_BUILD)/6_place.odb,placement power_grid clocked))
$(eval $(call r13_stage,8_route,route,$(R13_BUILD)/7_cts.odb,routed route_violations))
$(eval $(call r13_stage,8_hold,eco_hold,$(R13_BUILD)/8_route.odb,placement power_grid routed route_violations))
$(eval $(call r13_stage,9_final,finish,$(R13_BUILD)/8_hold.odb,placement power_grid routed))

$(R13_BUILD)/6_place.v: $(R13_BUILD)/6_place.odb ;
$(R13_BUILD)/scan_chains.tsv: $(R13_BUILD)/5_scan_stitch.odb ;
$(R13_BUILD)/final/yushan_est.def $(R13_BUILD)/final/yushan_est.v $(R13_BUILD)/final/yushan_est.spef: $(R13_DB) ;

r13_place: $(R13_BUILD)/6_place.odb
r13_final: $(R13_DB)

STAMP_r13_gds = $(R13_BUILD)/final/yushan_est.def flow/gds.py

r13_gds: $(R13_BUILD)/final/yushan_est.gds

$(R13_BUILD)/final/yushan_est.gds: $(R13_BUILD)/stamps/r13_gds.md5
	$(R13_LAYOUT_ENV) python3 flow/gds.py > $(R13_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(R13_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with release 1.3's patched RTL
# ----------------------------------------------------------------------------

# The placed netlist in CI, the final one at sign-off (R13_EQUIV_NETLIST=...)
R13_EQUIV_NETLIST ?= $(R13_BUILD)/6_place.v
R13_EQCHECK_DIR   := $(R13_BUILD)/eqcheck
STAMP_r13_eqcheck = $(R13_SRC)/applied $(R13_RTL) $(R13_EQUIV_NETLIST) $(R13_BUILD)/synth/yushan_est.v \
                      tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

r13_equivalence: $(R13_EQCHECK_DIR)/pass

$(R13_EQCHECK_DIR)/pass: $(R13_BUILD)/stamps/r13_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(R13_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(R13_EQUIV_NETLIST) $(@D)/in/net.v yushan_est scan_out
	cp -r $(R13_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	echo "$(R13_EQUIV_NETLIST)" > $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.3
# ----------------------------------------------------------------------------

R13_VIEWS_DIR   := $(R13_BUILD)/views
R13_VIEW_INPUTS := $(R13_DB) $(R13_BUILD)/final/yushan_est.spef flow/views.tcl flow/settings.tcl \
                 flow/grade_1125.tcl flow/release_1_3.tcl constraints/1125/clocks.sdc $(R13_SDC)
R13_VIEW_FILES  := $(addprefix $(R13_VIEWS_DIR)/,$(VIEW_NAMES))
R13_VIEW_LIBS   := $(filter %.lib,$(R13_VIEW_FILES))

STAMP_r13_views_abstract := $(R13_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_r13_views_$(corner) := $(R13_VIEW_INPUTS)))

r13_views: $(R13_VIEW_FILES) $(R13_BUILD)/final/yushan_est.gds $(R13_BUILD)/final/yushan_est.v
	ls -l $(R13_VIEW_FILES) $(addprefix $(R13_BUILD)/final/yushan_est.,gds v spef)

$(R13_VIEWS_DIR)/yushan_est.lef: $(R13_BUILD)/stamps/r13_views_abstract.md5
	mkdir -p $(@D) $(R13_LOGS)
	$(R13_LAYOUT_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(R13_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(R13_LOGS)/views_abstract.log; exit 1; }

$(R13_VIEWS_DIR)/yushan_est.sdc: $(R13_VIEWS_DIR)/yushan_est.lef ;

# One session a corner, so that the fast view takes no slow delays
$(R13_VIEW_LIBS): $(R13_VIEWS_DIR)/yushan_est_%.lib: $(R13_BUILD)/stamps/r13_views_%.md5
	mkdir -p $(@D) $(R13_LOGS)
	$(R13_LAYOUT_ENV) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(R13_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(R13_LOGS)/views_$*.log; exit 1; }

# views/1_3 is renewed only here
r13_copy_views: $(R13_VIEW_FILES)
	mkdir -p $(R13_VIEWS)
	cp $(R13_VIEW_FILES) $(R13_VIEWS)/
	md5sum $(addprefix $(R13_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on release 1.3's database
# ----------------------------------------------------------------------------

.PHONY: r13_check r13_stage_slack r13_slvt_share r13_scan_shift r13_clock r13_four_state
.PHONY: r13_read_views r13_image r13_final_equivalence

# The checks read what make built and remake nothing, so that a planted
# fault stands and a missing file fails
r13_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make $(2)"; exit 1; }; done

# Floorplan and scan targets of the placed release 1.3
r13_check:
	$(call r13_need,$(R13_BUILD)/6_place.odb $(R13_BUILD)/scan_chains.tsv,r13_place)
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) CHECK_DB=$(R13_BUILD)/6_place.odb $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(R13_LOGS)/check_targets.log 2>&1 || { tail -40 $(R13_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(R13_LOGS)/check_targets.log

r13_stage_slack:
	$(call r13_need,$(R13_DB) $(R13_BUILD)/final/yushan_est.spef,r13_final)
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) STAGE_DB=$(R13_DB) STAGE_SPEF=$(R13_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(R13_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(R13_LOGS)/stage_slack.log; tail -5 $(R13_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(R13_LOGS)/stage_slack.log

r13_slvt_share:
	$(call r13_need,$(R13_DB),r13_final)
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) SLVT_DB=$(R13_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(R13_LOGS)/slvt_share.log 2>&1 || { tail -12 $(R13_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(R13_LOGS)/slvt_share.log

r13_clock:
	$(call r13_need,$(R13_DB),r13_final)
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) CLOCK_DB=$(R13_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(R13_LOGS)/clock_report.log 2>&1 || { tail -20 $(R13_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(R13_LOGS)/clock_report.log | tail -12

R13_SCAN_DIR := $(R13_BUILD)/scan_shift

r13_scan_shift:
	$(call r13_need,$(R13_BUILD)/final/yushan_est.v $(R13_BUILD)/scan_chains.tsv,r13_final)
	rm -rf $(R13_SCAN_DIR) && mkdir -p $(R13_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(R13_BUILD)/final/yushan_est.v \
	  --chains $(R13_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(R13_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(R13_SCAN_DIR)/models.txt) -v $(R13_MODEL) \
	  $(R13_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(R13_SCAN_DIR)/chains.f +period_ns=5 > $(R13_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(R13_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(R13_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(R13_SCAN_DIR)/sim.log)" = "SCAN PASS"

# The patched RTL and bench in four states, at the grade's period, with
# release 1.3's SRAM model
r13_four_state: $(R13_SRC)/applied
	SRAM_MODEL=$(R13_MODEL) DESIGN_JSON=eco/design_1_3.json FOUR_STATE_DIR=$(R13_BUILD)/four_state tools/four_state.sh 1

# The committed views of release 1.3 read back as the parent reads them
r13_read_views:
	$(call r13_need,$(R13_BUILD)/final/yushan_est.v,r13_final)
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) VIEWS_DIR=$(R13_VIEWS) VIEW_NETLIST=$(R13_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(R13_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(R13_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(R13_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(R13_LOGS)/read_views.log

r13_image:
	$(call r13_need,$(R13_BUILD)/final/yushan_est.def,r13_final)
	mkdir -p $(R13_BUILD)/reports
	BUILD_DIR=$(R13_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(R13_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(R13_LOGS)/image.log 2>&1 \
	  || { tail -20 $(R13_LOGS)/image.log; exit 1; }

# The final netlist against release 1.3's patched RTL
r13_final_equivalence: $(R13_DB)
	$(MAKE) r13_equivalence R13_EQUIV_NETLIST=$(R13_BUILD)/final/yushan_est.v

# ----------------------------------------------------------------------------
# Bench, early sign-off and sign-off
# ----------------------------------------------------------------------------

r13_bench: $(R13_SRC)/applied
	$(SIGNOFF) run $(R13_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/r13_bench

r13_early: $(R13_BUILD)/6_place.def
	$(SIGNOFF) run $(R13_CONFIG) -j $(THREADS) --early $(R13_BUILD)/6_place.def --out build/signoff/r13_early

R13_OWN_CHECKS := r13_check r13_sram_gates r13_stage_slack r13_slvt_share r13_scan_shift r13_clock r13_four_state \
                r13_read_views r13_image r13_final_equivalence r13_lef r13_worst_paths r13_duty r13_power

# Worst setup paths at SS and hold paths at FF of each mode, from the
# last whole sign-off run of release 1.3
.PHONY: r13_worst_paths

r13_worst_paths:
	$(call r13_need,build/signoff/yushan_est_1_3/timing,signoff_1_3)
	python3 flow/worst_paths.py build/signoff/yushan_est_1_3 --output $(R13_BUILD)/reports/worst_paths.rst
	@echo "wrote $(R13_BUILD)/reports/worst_paths.rst"

signoff_1_3: r13_final r13_gds r13_views
	$(call run_begin,$(R13_CONFIG))
	$(SLOT) $(SIGNOFF) run $(R13_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(R13_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)

# ----------------------------------------------------------------------------
# Abstract against release 1.2
# ----------------------------------------------------------------------------

.PHONY: r13_lef

# Release 1.3 is a drop-in for the grade. Pins are matched by name, since a
# DEF read-back writes the supply pins first, and OBS is left out.
r13_lef:
	$(call r13_need,$(R13_VIEWS_DIR)/yushan_est.lef,r13_views)
	mkdir -p $(R13_BUILD)/reports
	python3 flow/compare_lef.py views/1125/yushan_est.lef $(R13_VIEWS_DIR)/yushan_est.lef \
	  --report $(R13_BUILD)/reports/compare_lef.rpt

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

.PHONY: r13_sram_gates

# Every macro clock pin on its own gate in the routed database, with the
# arrivals and the enables' setup slack
r13_sram_gates:
	$(call r13_need,$(R13_DB),r13_final)
	mkdir -p $(R13_LOGS)
	$(R13_LAYOUT_ENV) GATE_DB=$(R13_DB) $(LAYPNR) -exit flow/sram_gate_check.tcl \
	  > $(R13_LOGS)/sram_gates.log 2>&1 || { grep -E 'FAIL' $(R13_LOGS)/sram_gates.log | head; tail -3 $(R13_LOGS)/sram_gates.log; exit 1; }
	sed -n '/^SRAM clock gates/,$$p' $(R13_LOGS)/sram_gates.log | grep -v '^\['

# ----------------------------------------------------------------------------
# One bench test of the patched source
# ----------------------------------------------------------------------------

.PHONY: r13_sim

# The simulator with release 1.3's SRAM model and its assertions, at the
# grade's period. Any failed assertion fails the run.
R13_TEST    ?= short
R13_SIM_DIR := $(R13_BUILD)/sim

r13_sim:
	$(call r13_need,$(R13_SRC)/applied,r13_source)
	rm -rf $(R13_SIM_DIR) && mkdir -p $(R13_SIM_DIR)
	python3 -c 'import json; d = json.load(open("eco/design_1_3.json")); print("\n".join(d["files"] + ["$(R13_MODEL)"] + d["bench"]["files"]))' \
	  > $(R13_SIM_DIR)/files.f
	echo "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(R13_SIM_DIR)/files.f
	$(POPPY) sim -f $(R13_SIM_DIR)/files.f --top yushan_est_tb --seed 1 +test=$(R13_TEST) +period_ns=0.88888 \
	  > $(R13_SIM_DIR)/sim.log 2>&1 || touch $(R13_SIM_DIR)/failed
	grep -E -A1 -m 3 'ERROR' $(R13_SIM_DIR)/sim.log || true
	tail -n 1 $(R13_SIM_DIR)/sim.log
	test ! -e $(R13_SIM_DIR)/failed && test "$$(tail -n 1 $(R13_SIM_DIR)/sim.log)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# SRAM enable duty
# ----------------------------------------------------------------------------

.PHONY: r13_duty

# Cycles with ce high over all cycles after the reset, for each SRAM, on the
# workload and the idle-heavy case
r13_duty: $(R13_SRC)/applied
	DUTY_DIR=$(R13_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R13_SRC) workload
	DUTY_DIR=$(R13_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R13_SRC) gaps

# ----------------------------------------------------------------------------
# Power against the grade
# ----------------------------------------------------------------------------

.PHONY: r13_power r13_power_workload r13_power_gaps r13_power_grade_workload r13_power_grade_gaps

# Power by group and unit of release 1.3 and the grade on the workload and the
# idle-heavy case (tools/power.mk), each case in a folder of its own, and the
# check of release 1.3 against the grade: gaps at least 20% lower, each SRAM's
# clock pin within 10% of its energy times its enabled share
R13_POWER := $(R13_BUILD)/power
G_POWER   := $(G_BUILD)/power

r13_power:
	$(call r13_need,$(R13_DB) $(G_DB),r13_final grade_final)
	$(MAKE) -j4 r13_power_workload r13_power_gaps r13_power_grade_workload r13_power_grade_gaps
	python3 flow/power_check.py --release-workload $(R13_POWER)/workload/workload \
	  --release-gaps $(R13_POWER)/gaps/gaps --grade-gaps $(G_POWER)/gaps/gaps

r13_power_workload r13_power_gaps: r13_power_%:
	$(MAKE) power_units PU_BUILD=$(R13_BUILD) PU_TEST=$* PU_OUT=$(R13_POWER)/$* PU_SRAM_MODEL=$(R13_MODEL) PU_THREADS=2

r13_power_grade_workload r13_power_grade_gaps: r13_power_grade_%:
	$(MAKE) power_units PU_BUILD=$(G_BUILD) PU_TEST=$* PU_OUT=$(G_POWER)/$* PU_SIGNOFF_MW=$(G_SIGNOFF_MW_$*) PU_THREADS=2

# The grade's sign-off power of run 10 on each case
G_SIGNOFF_MW_workload := 91.02
G_SIGNOFF_MW_gaps     := 87.22
