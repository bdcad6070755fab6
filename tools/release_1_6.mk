# ----------------------------------------------------------------------------
# release_1_6.mk
# Release 1.6: release 1.5 with the pass time restored
# ----------------------------------------------------------------------------

# Release 1.6 is a new base, built like release 1.5 from its patched RTL with
# one more patch, at the grade's constraints. None of its files is an input
# of the earlier releases' or the grade's stages.
R16_BUILD  := build/yushan_est_1_6
R16_CONFIG := signoff/yushan_est_1_6.toml
R16_SRC    := $(R16_BUILD)/src
R16_RTL    := $(addprefix $(R16_SRC)/,$(RTL))
R16_VIEWS  := views/1_6
R16_MODEL  := tb/fakeram7_256x256_timed.sv
R16_LOGS   := $(R16_BUILD)/logs
R16_SDC    := constraints/1125/func.sdc
R16_SHIFT  := constraints/1125/shift.sdc
R16_SDCS   := constraints/1125/clocks.sdc $(R16_SDC) $(R16_SHIFT)
R16_DB     := $(R16_BUILD)/9_final.odb

.PHONY: r16_source r16_synth r16_place r16_final r16_gds r16_views r16_copy_views
.PHONY: r16_bench r16_equivalence r16_early signoff_1_6

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# Release 1.1's, 1.2's, the grade's and releases 1.3's to 1.5's patches,
# then release 1.6's
STAMP_r16_source = $(RTL) tb/yushan_est_tb.sv eco/rtl.patch eco/tb.patch \
                   eco/release_1_2.patch eco/grade_1125.patch eco/release_1_3.patch eco/release_1_4.patch \
                   eco/release_1_5.patch eco/release_1_6.patch

r16_source: $(R16_SRC)/applied

$(R16_SRC)/applied: $(R16_BUILD)/stamps/r16_source.md5
	rm -rf $(R16_SRC) && mkdir -p $(R16_SRC)
	cp -r rtl tb $(R16_SRC)/
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_2.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/grade_1125.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_3.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_4.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_5.patch
	cd $(R16_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_6.patch
	touch $@

$(R16_RTL): $(R16_SRC)/applied ;

$(R16_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

# The layout reads this netlist, and sign-off's equiv check takes it as
# files.synth. SYNTH_SDC gives the script the grade's constraints.
STAMP_r16_synth = $(R16_SRC)/applied $(R16_RTL) tools/synth.tcl tools/gate_test_enable.py $(R16_SDCS)

r16_synth: $(R16_BUILD)/synth/yushan_est.v

$(R16_BUILD)/synth/yushan_est.v: $(R16_BUILD)/stamps/r16_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(R16_SDC) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(R16_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -q 'constraints $(CURDIR)/$(R16_SDC)$$' $(@D)/synth.log \
	  || { echo "release 1.6 synthesis did not read $(R16_SDC)"; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 1.4's floorplan, grid, pin and scan scripts and settings, with
# release 1.6's build folder and netlist. GRADE_SETTINGS adds the unit gates'
# taps and release 1.4's abstract as pin reference (flow/release_1_6.tcl).
# On the routed database the unit gate taps are aimed again on extracted
# wires, the repair buffers that hold no longer needs go, release 1.1's hold
# ECO follows, then a trim of the taps' flavours and the recovery of slack
# that no path needs, before fill.
R16_LAYOUT_ENV := BUILD_DIR=$(R16_BUILD) NETLIST=$(R16_BUILD)/synth/yushan_est.v \
                SDC_FILES=$(R16_SDC) SHIFT_SDC_FILES=$(R16_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                GRADE_SETTINGS=flow/release_1_6.tcl AIM_INPUT=8_route AIM_OUTPUT=8_aim \
                SURPLUS_INPUT=8_aim SURPLUS_OUTPUT=8_unbuffer HOLD_INPUT=8_unbuffer HOLD_OUTPUT=8_hold \
                TRIM_INPUT=8_hold TRIM_OUTPUT=8_trim RECOVER_INPUT=8_trim RECOVER_OUTPUT=8_recover \
                FINISH_INPUT=8_recover

# $(1) stage, $(2) script, $(3) input, $(4) checks, $(5) further options,
# $(6) further scripts
define r16_stage
STAMP_r16_$(1) = $(3) flow/$(2).tcl $(6) flow/settings.tcl flow/grade_1125.tcl flow/release_1_3.tcl \
                 flow/release_1_4.tcl flow/release_1_5.tcl flow/release_1_6.tcl flow/spares.tcl flow/eco_spares.tcl \
                 tools/run_stage.tcl $(R16_SDCS) views/1_4/yushan_est.lef

$(R16_BUILD)/$(1).odb: $(R16_BUILD)/stamps/r16_$(1).md5
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(4)" \
	  $(LAYPNR) --run-record $(R16_LOGS)/$(1).json $(5) -exit tools/run_stage.tcl \
	  > $(R16_LOGS)/$(1).log 2>&1 || { tail -40 $(R16_LOGS)/$(1).log; exit 1; }

$(R16_BUILD)/$(1).def: $(R16_BUILD)/$(1).odb ;
endef

$(eval $(call r16_stage,1_floorplan,floorplan,$(R16_BUILD)/synth/yushan_est.v,clocked timed,--no-guess))
$(eval $(call r16_stage,2_power_grid,power_grid,$(R16_BUILD)/1_floorplan.odb,power_grid,--no-guess))
$(eval $(call r16_stage,3_scan_swap,scan_swap,$(R16_BUILD)/2_power_grid.odb,power_grid,--no-guess))
$(eval $(call r16_stage,4_global_place,global_place,$(R16_BUILD)/3_scan_swap.odb,clocked,--no-guess))
$(eval $(call r16_stage,5_scan_stitch,scan_stitch,$(R16_BUILD)/4_global_place.odb,,--no-guess))
$(eval $(call r16_stage,6_place,place,$(R16_BUILD)/5_scan_stitch.odb,placement power_grid clocked timed,--no-guess))
$(eval $(call r16_stage,7_cts,cts,$(R16_BUILD)/6_place.odb,placement power_grid clocked,,flow/sram_gates.tcl flow/unit_gates.tcl))
$(eval $(call r16_stage,8_route,route,$(R16_BUILD)/7_cts.odb,routed route_violations))
$(eval $(call r16_stage,8_aim,tap_aim,$(R16_BUILD)/8_route.odb,placement power_grid routed route_violations,,flow/eco_route.tcl))
$(eval $(call r16_stage,8_unbuffer,hold_surplus,$(R16_BUILD)/8_aim.odb,placement power_grid routed route_violations,,flow/eco_route.tcl))
$(eval $(call r16_stage,8_hold,eco_hold,$(R16_BUILD)/8_unbuffer.odb,placement power_grid routed route_violations))
$(eval $(call r16_stage,8_trim,tap_trim,$(R16_BUILD)/8_hold.odb,placement power_grid routed route_violations))
$(eval $(call r16_stage,8_recover,recover,$(R16_BUILD)/8_trim.odb,placement power_grid routed route_violations))
$(eval $(call r16_stage,9_final,finish,$(R16_BUILD)/8_recover.odb,placement power_grid routed))

$(R16_BUILD)/6_place.v: $(R16_BUILD)/6_place.odb ;
$(R16_BUILD)/scan_chains.tsv: $(R16_BUILD)/5_scan_stitch.odb ;
$(R16_BUILD)/final/yushan_est.def $(R16_BUILD)/final/yushan_est.v $(R16_BUILD)/final/yushan_est.spef: $(R16_DB) ;

r16_place: $(R16_BUILD)/6_place.odb
r16_final: $(R16_DB)

STAMP_r16_gds = $(R16_BUILD)/final/yushan_est.def flow/gds.py

r16_gds: $(R16_BUILD)/final/yushan_est.gds

$(R16_BUILD)/final/yushan_est.gds: $(R16_BUILD)/stamps/r16_gds.md5
	$(R16_LAYOUT_ENV) python3 flow/gds.py > $(R16_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(R16_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with release 1.6's patched RTL
# ----------------------------------------------------------------------------

# The placed netlist in CI, the final one at sign-off (R16_EQUIV_NETLIST=...)
R16_EQUIV_NETLIST ?= $(R16_BUILD)/6_place.v
R16_EQCHECK_DIR   := $(R16_BUILD)/eqcheck
STAMP_r16_eqcheck = $(R16_SRC)/applied $(R16_RTL) $(R16_EQUIV_NETLIST) $(R16_BUILD)/synth/yushan_est.v \
                      tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

r16_equivalence: $(R16_EQCHECK_DIR)/pass

$(R16_EQCHECK_DIR)/pass: $(R16_BUILD)/stamps/r16_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(R16_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(R16_EQUIV_NETLIST) $(@D)/in/net.v yushan_est scan_out
	cp -r $(R16_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	echo "$(R16_EQUIV_NETLIST)" > $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.6
# ----------------------------------------------------------------------------

R16_VIEWS_DIR   := $(R16_BUILD)/views
R16_VIEW_INPUTS := $(R16_DB) $(R16_BUILD)/final/yushan_est.spef flow/views.tcl flow/settings.tcl \
                 flow/grade_1125.tcl flow/release_1_3.tcl flow/release_1_4.tcl flow/release_1_5.tcl flow/release_1_6.tcl \
                 constraints/1125/clocks.sdc $(R16_SDC)
R16_VIEW_FILES  := $(addprefix $(R16_VIEWS_DIR)/,$(VIEW_NAMES))
R16_VIEW_LIBS   := $(filter %.lib,$(R16_VIEW_FILES))

STAMP_r16_views_abstract := $(R16_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_r16_views_$(corner) := $(R16_VIEW_INPUTS)))

r16_views: $(R16_VIEW_FILES) $(R16_BUILD)/final/yushan_est.gds $(R16_BUILD)/final/yushan_est.v
	ls -l $(R16_VIEW_FILES) $(addprefix $(R16_BUILD)/final/yushan_est.,gds v spef)

$(R16_VIEWS_DIR)/yushan_est.lef: $(R16_BUILD)/stamps/r16_views_abstract.md5
	mkdir -p $(@D) $(R16_LOGS)
	$(R16_LAYOUT_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(R16_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(R16_LOGS)/views_abstract.log; exit 1; }

$(R16_VIEWS_DIR)/yushan_est.sdc: $(R16_VIEWS_DIR)/yushan_est.lef ;

# One session a corner, so that the fast view takes no slow delays
$(R16_VIEW_LIBS): $(R16_VIEWS_DIR)/yushan_est_%.lib: $(R16_BUILD)/stamps/r16_views_%.md5
	mkdir -p $(@D) $(R16_LOGS)
	$(R16_LAYOUT_ENV) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(R16_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(R16_LOGS)/views_$*.log; exit 1; }

# views/1_6 is renewed only here
r16_copy_views: $(R16_VIEW_FILES)
	mkdir -p $(R16_VIEWS)
	cp $(R16_VIEW_FILES) $(R16_VIEWS)/
	md5sum $(addprefix $(R16_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on release 1.6's database
# ----------------------------------------------------------------------------

.PHONY: r16_check r16_stage_slack r16_slvt_share r16_scan_shift r16_clock r16_four_state
.PHONY: r16_read_views r16_image r16_final_equivalence

# The checks read what make built and remake nothing, so that a planted
# fault stands and a missing file fails
r16_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make $(2)"; exit 1; }; done

# Floorplan and scan targets of the placed release 1.6
r16_check:
	$(call r16_need,$(R16_BUILD)/6_place.odb $(R16_BUILD)/scan_chains.tsv,r16_place)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) CHECK_DB=$(R16_BUILD)/6_place.odb $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(R16_LOGS)/check_targets.log 2>&1 || { tail -40 $(R16_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(R16_LOGS)/check_targets.log

r16_stage_slack:
	$(call r16_need,$(R16_DB) $(R16_BUILD)/final/yushan_est.spef,r16_final)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) STAGE_DB=$(R16_DB) STAGE_SPEF=$(R16_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(R16_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(R16_LOGS)/stage_slack.log; tail -5 $(R16_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(R16_LOGS)/stage_slack.log

r16_slvt_share:
	$(call r16_need,$(R16_DB),r16_final)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) SLVT_DB=$(R16_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(R16_LOGS)/slvt_share.log 2>&1 || { tail -12 $(R16_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(R16_LOGS)/slvt_share.log

r16_clock:
	$(call r16_need,$(R16_DB),r16_final)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) CLOCK_DB=$(R16_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(R16_LOGS)/clock_report.log 2>&1 || { tail -20 $(R16_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(R16_LOGS)/clock_report.log | tail -12

R16_SCAN_DIR := $(R16_BUILD)/scan_shift

r16_scan_shift:
	$(call r16_need,$(R16_BUILD)/final/yushan_est.v $(R16_BUILD)/scan_chains.tsv,r16_final)
	rm -rf $(R16_SCAN_DIR) && mkdir -p $(R16_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(R16_BUILD)/final/yushan_est.v \
	  --chains $(R16_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(R16_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(R16_SCAN_DIR)/models.txt) -v $(R16_MODEL) \
	  $(R16_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(R16_SCAN_DIR)/chains.f +period_ns=5 > $(R16_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(R16_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(R16_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(R16_SCAN_DIR)/sim.log)" = "SCAN PASS"

# The patched RTL and bench in four states, at the grade's period, with
# release 1.6's SRAM model
r16_four_state: $(R16_SRC)/applied
	SRAM_MODEL=$(R16_MODEL) DESIGN_JSON=eco/design_1_6.json FOUR_STATE_DIR=$(R16_BUILD)/four_state tools/four_state.sh 1

# The committed views of release 1.6 read back as the parent reads them
r16_read_views:
	$(call r16_need,$(R16_BUILD)/final/yushan_est.v,r16_final)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) VIEWS_DIR=$(R16_VIEWS) VIEW_NETLIST=$(R16_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(R16_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(R16_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(R16_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(R16_LOGS)/read_views.log

r16_image:
	$(call r16_need,$(R16_BUILD)/final/yushan_est.def,r16_final)
	mkdir -p $(R16_BUILD)/reports
	BUILD_DIR=$(R16_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(R16_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(R16_LOGS)/image.log 2>&1 \
	  || { tail -20 $(R16_LOGS)/image.log; exit 1; }

# The final netlist against release 1.6's patched RTL
r16_final_equivalence: $(R16_DB)
	$(MAKE) r16_equivalence R16_EQUIV_NETLIST=$(R16_BUILD)/final/yushan_est.v

# ----------------------------------------------------------------------------
# Bench, early sign-off and sign-off
# ----------------------------------------------------------------------------

r16_bench: $(R16_SRC)/applied
	$(SIGNOFF) run $(R16_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/r16_bench

r16_early: $(R16_BUILD)/6_place.def
	$(SIGNOFF) run $(R16_CONFIG) -j $(THREADS) --early $(R16_BUILD)/6_place.def --out build/signoff/r16_early

R16_OWN_CHECKS := r16_check r16_sram_gates r16_groups r16_hold_buffers r16_stage_slack r16_slvt_share r16_scan_shift \
                  r16_clock r16_four_state r16_read_views r16_image r16_final_equivalence r16_lef r16_worst_paths \
                  r16_duty r16_pass_time

# Worst setup paths at SS and hold paths at FF of each mode, from the
# last whole sign-off run of release 1.6
.PHONY: r16_worst_paths

r16_worst_paths:
	$(call r16_need,build/signoff/yushan_est_1_6/timing,signoff_1_6)
	python3 flow/worst_paths.py build/signoff/yushan_est_1_6 --output $(R16_BUILD)/reports/worst_paths.rst
	@echo "wrote $(R16_BUILD)/reports/worst_paths.rst"

signoff_1_6: r16_final r16_gds r16_views
	$(call run_begin,$(R16_CONFIG))
	$(SLOT) $(SIGNOFF) run $(R16_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(R16_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)

# ----------------------------------------------------------------------------
# Abstract against release 1.5
# ----------------------------------------------------------------------------

.PHONY: r16_lef

# Release 1.6 is a drop-in for release 1.5. Pins are matched by name, since a
# DEF read-back writes the supply pins first, and OBS is left out.
r16_lef:
	$(call r16_need,$(R16_VIEWS_DIR)/yushan_est.lef,r16_views)
	mkdir -p $(R16_BUILD)/reports
	python3 flow/compare_lef.py views/1_5/yushan_est.lef $(R16_VIEWS_DIR)/yushan_est.lef \
	  --report $(R16_BUILD)/reports/compare_lef.rpt

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

.PHONY: r16_sram_gates

# Every macro clock pin on its own gate in the routed database, with the
# arrivals and the enables' setup slack
r16_sram_gates:
	$(call r16_need,$(R16_DB),r16_final)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) GATE_DB=$(R16_DB) $(LAYPNR) -exit flow/sram_gate_check.tcl \
	  > $(R16_LOGS)/sram_gates.log 2>&1 || { grep -E 'FAIL' $(R16_LOGS)/sram_gates.log | head; tail -3 $(R16_LOGS)/sram_gates.log; exit 1; }
	sed -n '/^SRAM clock gates/,$$p' $(R16_LOGS)/sram_gates.log | grep -v '^\['

# ----------------------------------------------------------------------------
# One bench test of the patched source
# ----------------------------------------------------------------------------

.PHONY: r16_sim

# The simulator with release 1.6's SRAM model and its assertions, at the
# grade's period. Any failed assertion fails the run.
R16_TEST    ?= short
R16_SIM_DIR := $(R16_BUILD)/sim

r16_sim:
	$(call r16_need,$(R16_SRC)/applied,r16_source)
	rm -rf $(R16_SIM_DIR) && mkdir -p $(R16_SIM_DIR)
	python3 -c 'import json; d = json.load(open("eco/design_1_6.json")); print("\n".join(d["files"] + ["$(R16_MODEL)"] + d["bench"]["files"]))' \
	  > $(R16_SIM_DIR)/files.f
	echo "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(R16_SIM_DIR)/files.f
	$(POPPY) sim -f $(R16_SIM_DIR)/files.f --top yushan_est_tb --seed 1 +test=$(R16_TEST) +period_ns=0.88888 \
	  > $(R16_SIM_DIR)/sim.log 2>&1 || touch $(R16_SIM_DIR)/failed
	grep -E -A1 -m 3 'ERROR' $(R16_SIM_DIR)/sim.log || true
	tail -n 1 $(R16_SIM_DIR)/sim.log
	test ! -e $(R16_SIM_DIR)/failed && test "$$(tail -n 1 $(R16_SIM_DIR)/sim.log)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Pass time
# ----------------------------------------------------------------------------

.PHONY: r16_pass_time

# The bench's pass_time test, which sign-off's twelve bench runs leave out:
# with one iteration, the first estimate of a frame of two and of three users
# comes 7,783 cycles for each further user after that of a frame of one user
r16_pass_time:
	$(MAKE) r16_sim R16_TEST=pass_time R16_SIM_DIR=$(R16_BUILD)/sim_pass_time
	grep '^FIGURE pass_cycles' $(R16_BUILD)/sim_pass_time/sim.log

# ----------------------------------------------------------------------------
# SRAM enable duty
# ----------------------------------------------------------------------------

.PHONY: r16_duty

# Cycles with ce high over all cycles after the reset, for each SRAM, on the
# workload, the idle-heavy case and the four-user case
r16_duty: $(R16_SRC)/applied
	DUTY_DIR=$(R16_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R16_SRC) workload
	DUTY_DIR=$(R16_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R16_SRC) gaps
	DUTY_DIR=$(R16_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R16_SRC) users4

# ----------------------------------------------------------------------------
# Gated groups and hold buffers
# ----------------------------------------------------------------------------

.PHONY: r16_groups r16_hold_buffers

# Each unit gate's register group against the ungated registers at SS and
# FF on the routed database, and each SRAM's lead over the registers that
# drive its inputs
r16_groups:
	$(call r16_need,$(R16_DB),r16_final)
	mkdir -p $(R16_LOGS)
	status=0; for corner in SS FF; do \
	  $(R16_LAYOUT_ENV) GROUP_DB=$(R16_DB) GROUP_CORNER=$$corner $(LAYPNR) -exit flow/clock_groups.tcl \
	    > $(R16_LOGS)/clock_groups_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Gated groups/,$$p' $(R16_LOGS)/clock_groups_$$corner.log; \
	  grep -q '^GROUPS PASS' $(R16_LOGS)/clock_groups_$$corner.log || { tail -3 $(R16_LOGS)/clock_groups_$$corner.log; status=1; }; \
	done; exit $$status

# Hold buffers by cause. Release 1.6 has 11,628 scan flip-flops against the
# grade's 10,424, so its limit is the grade's 3,584 buffers in the same
# proportion to the flip-flops, 3,997.
r16_hold_buffers:
	$(call r16_need,$(R16_DB),r16_final)
	mkdir -p $(R16_LOGS)
	$(R16_LAYOUT_ENV) HOLD_DB=$(R16_DB) HOLD_LIMIT=3997 $(LAYPNR) -exit flow/hold_buffers.tcl \
	  > $(R16_LOGS)/hold_buffers.log 2>&1 || { tail -20 $(R16_LOGS)/hold_buffers.log; exit 1; }
	sed -n '/^Hold buffers/,$$p' $(R16_LOGS)/hold_buffers.log
