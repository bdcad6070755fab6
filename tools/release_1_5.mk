# ----------------------------------------------------------------------------
# release_1_5.mk
# Release 1.5: release 1.4 with the RTL repairs
# ----------------------------------------------------------------------------

# Release 1.5 is a new base, built like release 1.4 from its patched RTL with
# one more patch, at the grade's constraints. None of its files is an input
# of the earlier releases' or the grade's stages.
R15_BUILD  := build/yushan_est_1_5
R15_CONFIG := signoff/yushan_est_1_5.toml
R15_SRC    := $(R15_BUILD)/src
R15_RTL    := $(addprefix $(R15_SRC)/,$(RTL))
R15_VIEWS  := views/1_5
R15_MODEL  := tb/fakeram7_256x256_timed.sv
R15_LOGS   := $(R15_BUILD)/logs
R15_SDC    := constraints/1125/func.sdc
R15_SHIFT  := constraints/1125/shift.sdc
R15_SDCS   := constraints/1125/clocks.sdc $(R15_SDC) $(R15_SHIFT)
R15_DB     := $(R15_BUILD)/9_final.odb

.PHONY: r15_source r15_synth r15_place r15_final r15_gds r15_views r15_copy_views
.PHONY: r15_bench r15_equivalence r15_early signoff_1_5

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# Release 1.1's, 1.2's, the grade's, release 1.3's and 1.4's patches, then
# release 1.5's
STAMP_r15_source = $(RTL) tb/yushan_est_tb.sv eco/rtl.patch eco/tb.patch \
                   eco/release_1_2.patch eco/grade_1125.patch eco/release_1_3.patch eco/release_1_4.patch \
                   eco/release_1_5.patch

r15_source: $(R15_SRC)/applied

$(R15_SRC)/applied: $(R15_BUILD)/stamps/r15_source.md5
	rm -rf $(R15_SRC) && mkdir -p $(R15_SRC)
	cp -r rtl tb $(R15_SRC)/
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_2.patch
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/grade_1125.patch
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_3.patch
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_4.patch
	cd $(R15_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_5.patch
	touch $@

$(R15_RTL): $(R15_SRC)/applied ;

$(R15_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

# The layout reads this netlist, and sign-off's equiv check takes it as
# files.synth. SYNTH_SDC gives the script the grade's constraints.
STAMP_r15_synth = $(R15_SRC)/applied $(R15_RTL) tools/synth.tcl tools/gate_test_enable.py $(R15_SDCS)

r15_synth: $(R15_BUILD)/synth/yushan_est.v

$(R15_BUILD)/synth/yushan_est.v: $(R15_BUILD)/stamps/r15_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(R15_SDC) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(R15_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -q 'constraints $(CURDIR)/$(R15_SDC)$$' $(@D)/synth.log \
	  || { echo "release 1.5 synthesis did not read $(R15_SDC)"; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 1.4's floorplan, grid, pin and scan scripts and settings, with
# release 1.5's build folder and netlist. GRADE_SETTINGS adds the unit gates'
# taps and release 1.4's abstract as pin reference (flow/release_1_5.tcl).
# On the routed database the unit gate taps are aimed again on extracted
# wires, the repair buffers that hold no longer needs go, release 1.1's hold
# ECO follows, then a trim of the taps' flavours and the recovery of slack
# that no path needs, before fill.
R15_LAYOUT_ENV := BUILD_DIR=$(R15_BUILD) NETLIST=$(R15_BUILD)/synth/yushan_est.v \
                SDC_FILES=$(R15_SDC) SHIFT_SDC_FILES=$(R15_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                GRADE_SETTINGS=flow/release_1_5.tcl AIM_INPUT=8_route AIM_OUTPUT=8_aim \
                SURPLUS_INPUT=8_aim SURPLUS_OUTPUT=8_unbuffer HOLD_INPUT=8_unbuffer HOLD_OUTPUT=8_hold \
                TRIM_INPUT=8_hold TRIM_OUTPUT=8_trim RECOVER_INPUT=8_trim RECOVER_OUTPUT=8_recover \
                FINISH_INPUT=8_recover

# $(1) stage, $(2) script, $(3) input, $(4) checks, $(5) further options,
# $(6) further scripts
define r15_stage
STAMP_r15_$(1) = $(3) flow/$(2).tcl $(6) flow/settings.tcl flow/grade_1125.tcl flow/release_1_3.tcl \
                 flow/release_1_4.tcl flow/release_1_5.tcl flow/spares.tcl flow/eco_spares.tcl \
                 tools/run_stage.tcl $(R15_SDCS) views/1_4/yushan_est.lef

$(R15_BUILD)/$(1).odb: $(R15_BUILD)/stamps/r15_$(1).md5
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(4)" \
	  $(LAYPNR) --run-record $(R15_LOGS)/$(1).json $(5) -exit tools/run_stage.tcl \
	  > $(R15_LOGS)/$(1).log 2>&1 || { tail -40 $(R15_LOGS)/$(1).log; exit 1; }

$(R15_BUILD)/$(1).def: $(R15_BUILD)/$(1).odb ;
endef

$(eval $(call r15_stage,1_floorplan,floorplan,$(R15_BUILD)/synth/yushan_est.v,clocked timed,--no-guess))
$(eval $(call r15_stage,2_power_grid,power_grid,$(R15_BUILD)/1_floorplan.odb,power_grid,--no-guess))
$(eval $(call r15_stage,3_scan_swap,scan_swap,$(R15_BUILD)/2_power_grid.odb,power_grid,--no-guess))
$(eval $(call r15_stage,4_global_place,global_place,$(R15_BUILD)/3_scan_swap.odb,clocked,--no-guess))
$(eval $(call r15_stage,5_scan_stitch,scan_stitch,$(R15_BUILD)/4_global_place.odb,,--no-guess))
$(eval $(call r15_stage,6_place,place,$(R15_BUILD)/5_scan_stitch.odb,placement power_grid clocked timed,--no-guess))
$(eval $(call r15_stage,7_cts,cts,$(R15_BUILD)/6_place.odb,placement power_grid clocked,,flow/sram_gates.tcl flow/unit_gates.tcl))
$(eval $(call r15_stage,8_route,route,$(R15_BUILD)/7_cts.odb,routed route_violations))
$(eval $(call r15_stage,8_aim,tap_aim,$(R15_BUILD)/8_route.odb,placement power_grid routed route_violations,,flow/eco_route.tcl))
$(eval $(call r15_stage,8_unbuffer,hold_surplus,$(R15_BUILD)/8_aim.odb,placement power_grid routed route_violations,,flow/eco_route.tcl))
$(eval $(call r15_stage,8_hold,eco_hold,$(R15_BUILD)/8_unbuffer.odb,placement power_grid routed route_violations))
$(eval $(call r15_stage,8_trim,tap_trim,$(R15_BUILD)/8_hold.odb,placement power_grid routed route_violations))
$(eval $(call r15_stage,8_recover,recover,$(R15_BUILD)/8_trim.odb,placement power_grid routed route_violations))
$(eval $(call r15_stage,9_final,finish,$(R15_BUILD)/8_recover.odb,placement power_grid routed))

$(R15_BUILD)/6_place.v: $(R15_BUILD)/6_place.odb ;
$(R15_BUILD)/scan_chains.tsv: $(R15_BUILD)/5_scan_stitch.odb ;
$(R15_BUILD)/final/yushan_est.def $(R15_BUILD)/final/yushan_est.v $(R15_BUILD)/final/yushan_est.spef: $(R15_DB) ;

r15_place: $(R15_BUILD)/6_place.odb
r15_final: $(R15_DB)

STAMP_r15_gds = $(R15_BUILD)/final/yushan_est.def flow/gds.py

r15_gds: $(R15_BUILD)/final/yushan_est.gds

$(R15_BUILD)/final/yushan_est.gds: $(R15_BUILD)/stamps/r15_gds.md5
	$(R15_LAYOUT_ENV) python3 flow/gds.py > $(R15_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(R15_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with release 1.5's patched RTL
# ----------------------------------------------------------------------------

# The placed netlist in CI, the final one at sign-off (R15_EQUIV_NETLIST=...)
R15_EQUIV_NETLIST ?= $(R15_BUILD)/6_place.v
R15_EQCHECK_DIR   := $(R15_BUILD)/eqcheck
STAMP_r15_eqcheck = $(R15_SRC)/applied $(R15_RTL) $(R15_EQUIV_NETLIST) $(R15_BUILD)/synth/yushan_est.v \
                      tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

r15_equivalence: $(R15_EQCHECK_DIR)/pass

$(R15_EQCHECK_DIR)/pass: $(R15_BUILD)/stamps/r15_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(R15_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(R15_EQUIV_NETLIST) $(@D)/in/net.v yushan_est scan_out
	cp -r $(R15_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	echo "$(R15_EQUIV_NETLIST)" > $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.5
# ----------------------------------------------------------------------------

R15_VIEWS_DIR   := $(R15_BUILD)/views
R15_VIEW_INPUTS := $(R15_DB) $(R15_BUILD)/final/yushan_est.spef flow/views.tcl flow/settings.tcl \
                 flow/grade_1125.tcl flow/release_1_3.tcl flow/release_1_4.tcl flow/release_1_5.tcl \
                 constraints/1125/clocks.sdc $(R15_SDC)
R15_VIEW_FILES  := $(addprefix $(R15_VIEWS_DIR)/,$(VIEW_NAMES))
R15_VIEW_LIBS   := $(filter %.lib,$(R15_VIEW_FILES))

STAMP_r15_views_abstract := $(R15_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_r15_views_$(corner) := $(R15_VIEW_INPUTS)))

r15_views: $(R15_VIEW_FILES) $(R15_BUILD)/final/yushan_est.gds $(R15_BUILD)/final/yushan_est.v
	ls -l $(R15_VIEW_FILES) $(addprefix $(R15_BUILD)/final/yushan_est.,gds v spef)

$(R15_VIEWS_DIR)/yushan_est.lef: $(R15_BUILD)/stamps/r15_views_abstract.md5
	mkdir -p $(@D) $(R15_LOGS)
	$(R15_LAYOUT_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(R15_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(R15_LOGS)/views_abstract.log; exit 1; }

$(R15_VIEWS_DIR)/yushan_est.sdc: $(R15_VIEWS_DIR)/yushan_est.lef ;

# One session a corner, so that the fast view takes no slow delays
$(R15_VIEW_LIBS): $(R15_VIEWS_DIR)/yushan_est_%.lib: $(R15_BUILD)/stamps/r15_views_%.md5
	mkdir -p $(@D) $(R15_LOGS)
	$(R15_LAYOUT_ENV) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(R15_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(R15_LOGS)/views_$*.log; exit 1; }

# views/1_5 is renewed only here
r15_copy_views: $(R15_VIEW_FILES)
	mkdir -p $(R15_VIEWS)
	cp $(R15_VIEW_FILES) $(R15_VIEWS)/
	md5sum $(addprefix $(R15_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on release 1.5's database
# ----------------------------------------------------------------------------

.PHONY: r15_check r15_stage_slack r15_slvt_share r15_scan_shift r15_clock r15_four_state
.PHONY: r15_read_views r15_image r15_final_equivalence

# The checks read what make built and remake nothing, so that a planted
# fault stands and a missing file fails
r15_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make $(2)"; exit 1; }; done

# Floorplan and scan targets of the placed release 1.5
r15_check:
	$(call r15_need,$(R15_BUILD)/6_place.odb $(R15_BUILD)/scan_chains.tsv,r15_place)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) CHECK_DB=$(R15_BUILD)/6_place.odb $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(R15_LOGS)/check_targets.log 2>&1 || { tail -40 $(R15_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(R15_LOGS)/check_targets.log

r15_stage_slack:
	$(call r15_need,$(R15_DB) $(R15_BUILD)/final/yushan_est.spef,r15_final)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) STAGE_DB=$(R15_DB) STAGE_SPEF=$(R15_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(R15_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(R15_LOGS)/stage_slack.log; tail -5 $(R15_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(R15_LOGS)/stage_slack.log

r15_slvt_share:
	$(call r15_need,$(R15_DB),r15_final)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) SLVT_DB=$(R15_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(R15_LOGS)/slvt_share.log 2>&1 || { tail -12 $(R15_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(R15_LOGS)/slvt_share.log

r15_clock:
	$(call r15_need,$(R15_DB),r15_final)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) CLOCK_DB=$(R15_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(R15_LOGS)/clock_report.log 2>&1 || { tail -20 $(R15_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(R15_LOGS)/clock_report.log | tail -12

R15_SCAN_DIR := $(R15_BUILD)/scan_shift

r15_scan_shift:
	$(call r15_need,$(R15_BUILD)/final/yushan_est.v $(R15_BUILD)/scan_chains.tsv,r15_final)
	rm -rf $(R15_SCAN_DIR) && mkdir -p $(R15_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(R15_BUILD)/final/yushan_est.v \
	  --chains $(R15_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(R15_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(R15_SCAN_DIR)/models.txt) -v $(R15_MODEL) \
	  $(R15_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(R15_SCAN_DIR)/chains.f +period_ns=5 > $(R15_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(R15_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(R15_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(R15_SCAN_DIR)/sim.log)" = "SCAN PASS"

# The patched RTL and bench in four states, at the grade's period, with
# release 1.5's SRAM model
r15_four_state: $(R15_SRC)/applied
	SRAM_MODEL=$(R15_MODEL) DESIGN_JSON=eco/design_1_5.json FOUR_STATE_DIR=$(R15_BUILD)/four_state tools/four_state.sh 1

# The committed views of release 1.5 read back as the parent reads them
r15_read_views:
	$(call r15_need,$(R15_BUILD)/final/yushan_est.v,r15_final)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) VIEWS_DIR=$(R15_VIEWS) VIEW_NETLIST=$(R15_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(R15_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(R15_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(R15_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(R15_LOGS)/read_views.log

r15_image:
	$(call r15_need,$(R15_BUILD)/final/yushan_est.def,r15_final)
	mkdir -p $(R15_BUILD)/reports
	BUILD_DIR=$(R15_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(R15_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(R15_LOGS)/image.log 2>&1 \
	  || { tail -20 $(R15_LOGS)/image.log; exit 1; }

# The final netlist against release 1.5's patched RTL
r15_final_equivalence: $(R15_DB)
	$(MAKE) r15_equivalence R15_EQUIV_NETLIST=$(R15_BUILD)/final/yushan_est.v

# ----------------------------------------------------------------------------
# Bench, early sign-off and sign-off
# ----------------------------------------------------------------------------

r15_bench: $(R15_SRC)/applied
	$(SIGNOFF) run $(R15_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/r15_bench

r15_early: $(R15_BUILD)/6_place.def
	$(SIGNOFF) run $(R15_CONFIG) -j $(THREADS) --early $(R15_BUILD)/6_place.def --out build/signoff/r15_early

R15_OWN_CHECKS := r15_check r15_sram_gates r15_groups r15_hold_buffers r15_stage_slack r15_slvt_share r15_scan_shift \
                  r15_clock r15_four_state r15_read_views r15_image r15_final_equivalence r15_lef r15_worst_paths \
                  r15_duty

# Worst setup paths at SS and hold paths at FF of each mode, from the
# last whole sign-off run of release 1.5
.PHONY: r15_worst_paths

r15_worst_paths:
	$(call r15_need,build/signoff/yushan_est_1_5/timing,signoff_1_5)
	python3 flow/worst_paths.py build/signoff/yushan_est_1_5 --output $(R15_BUILD)/reports/worst_paths.rst
	@echo "wrote $(R15_BUILD)/reports/worst_paths.rst"

signoff_1_5: r15_final r15_gds r15_views
	$(call run_begin,$(R15_CONFIG))
	$(SLOT) $(SIGNOFF) run $(R15_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(R15_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)

# ----------------------------------------------------------------------------
# Abstract against release 1.4
# ----------------------------------------------------------------------------

.PHONY: r15_lef

# Release 1.5 is a drop-in for release 1.4. Pins are matched by name, since a
# DEF read-back writes the supply pins first, and OBS is left out.
r15_lef:
	$(call r15_need,$(R15_VIEWS_DIR)/yushan_est.lef,r15_views)
	mkdir -p $(R15_BUILD)/reports
	python3 flow/compare_lef.py views/1_4/yushan_est.lef $(R15_VIEWS_DIR)/yushan_est.lef \
	  --report $(R15_BUILD)/reports/compare_lef.rpt

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

.PHONY: r15_sram_gates

# Every macro clock pin on its own gate in the routed database, with the
# arrivals and the enables' setup slack
r15_sram_gates:
	$(call r15_need,$(R15_DB),r15_final)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) GATE_DB=$(R15_DB) $(LAYPNR) -exit flow/sram_gate_check.tcl \
	  > $(R15_LOGS)/sram_gates.log 2>&1 || { grep -E 'FAIL' $(R15_LOGS)/sram_gates.log | head; tail -3 $(R15_LOGS)/sram_gates.log; exit 1; }
	sed -n '/^SRAM clock gates/,$$p' $(R15_LOGS)/sram_gates.log | grep -v '^\['

# ----------------------------------------------------------------------------
# One bench test of the patched source
# ----------------------------------------------------------------------------

.PHONY: r15_sim

# The simulator with release 1.5's SRAM model and its assertions, at the
# grade's period. Any failed assertion fails the run.
R15_TEST    ?= short
R15_SIM_DIR := $(R15_BUILD)/sim

r15_sim:
	$(call r15_need,$(R15_SRC)/applied,r15_source)
	rm -rf $(R15_SIM_DIR) && mkdir -p $(R15_SIM_DIR)
	python3 -c 'import json; d = json.load(open("eco/design_1_5.json")); print("\n".join(d["files"] + ["$(R15_MODEL)"] + d["bench"]["files"]))' \
	  > $(R15_SIM_DIR)/files.f
	echo "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(R15_SIM_DIR)/files.f
	$(POPPY) sim -f $(R15_SIM_DIR)/files.f --top yushan_est_tb --seed 1 +test=$(R15_TEST) +period_ns=0.88888 \
	  > $(R15_SIM_DIR)/sim.log 2>&1 || touch $(R15_SIM_DIR)/failed
	grep -E -A1 -m 3 'ERROR' $(R15_SIM_DIR)/sim.log || true
	tail -n 1 $(R15_SIM_DIR)/sim.log
	test ! -e $(R15_SIM_DIR)/failed && test "$$(tail -n 1 $(R15_SIM_DIR)/sim.log)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# SRAM enable duty
# ----------------------------------------------------------------------------

.PHONY: r15_duty

# Cycles with ce high over all cycles after the reset, for each SRAM, on the
# workload, the idle-heavy case and the four-user case
r15_duty: $(R15_SRC)/applied
	DUTY_DIR=$(R15_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R15_SRC) workload
	DUTY_DIR=$(R15_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R15_SRC) gaps
	DUTY_DIR=$(R15_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R15_SRC) users4

# ----------------------------------------------------------------------------
# Gated groups and hold buffers
# ----------------------------------------------------------------------------

.PHONY: r15_groups r15_hold_buffers

# Each unit gate's register group against the ungated registers at SS and
# FF on the routed database, and each SRAM's lead over the registers that
# drive its inputs
r15_groups:
	$(call r15_need,$(R15_DB),r15_final)
	mkdir -p $(R15_LOGS)
	status=0; for corner in SS FF; do \
	  $(R15_LAYOUT_ENV) GROUP_DB=$(R15_DB) GROUP_CORNER=$$corner $(LAYPNR) -exit flow/clock_groups.tcl \
	    > $(R15_LOGS)/clock_groups_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Gated groups/,$$p' $(R15_LOGS)/clock_groups_$$corner.log; \
	  grep -q '^GROUPS PASS' $(R15_LOGS)/clock_groups_$$corner.log || { tail -3 $(R15_LOGS)/clock_groups_$$corner.log; status=1; }; \
	done; exit $$status

# Hold buffers by cause. Release 1.5 has 11,326 scan flip-flops against the
# grade's 10,424, so its limit is the grade's 3,584 buffers in the same
# proportion to the flip-flops, 3,894.
r15_hold_buffers:
	$(call r15_need,$(R15_DB),r15_final)
	mkdir -p $(R15_LOGS)
	$(R15_LAYOUT_ENV) HOLD_DB=$(R15_DB) HOLD_LIMIT=3894 $(LAYPNR) -exit flow/hold_buffers.tcl \
	  > $(R15_LOGS)/hold_buffers.log 2>&1 || { tail -20 $(R15_LOGS)/hold_buffers.log; exit 1; }
	sed -n '/^Hold buffers/,$$p' $(R15_LOGS)/hold_buffers.log
