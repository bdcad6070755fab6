# ----------------------------------------------------------------------------
# release_1_4.mk
# Release 1.4: release 1.3 with the gated groups on time
# ----------------------------------------------------------------------------

# Release 1.4 is a new base, built like release 1.3 from its patched RTL with
# one more patch, at the grade's constraints. None of its files is an input
# of the earlier releases', the grade's or release 1.3's stages.
R14_BUILD  := build/yushan_est_1_4
R14_CONFIG := signoff/yushan_est_1_4.toml
R14_SRC    := $(R14_BUILD)/src
R14_RTL    := $(addprefix $(R14_SRC)/,$(RTL))
R14_VIEWS  := views/1_4
R14_MODEL  := tb/fakeram7_256x256_timed.sv
R14_LOGS   := $(R14_BUILD)/logs
R14_SDC    := constraints/1125/func.sdc
R14_SHIFT  := constraints/1125/shift.sdc
R14_SDCS   := constraints/1125/clocks.sdc $(R14_SDC) $(R14_SHIFT)
R14_DB     := $(R14_BUILD)/9_final.odb

.PHONY: r14_source r14_synth r14_place r14_final r14_gds r14_views r14_copy_views
.PHONY: r14_bench r14_equivalence r14_early signoff_1_4

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# Release 1.1's, 1.2's, the grade's and release 1.3's patches, then release 1.4's
STAMP_r14_source = $(RTL) tb/yushan_est_tb.sv eco/rtl.patch eco/tb.patch \
                   eco/release_1_2.patch eco/grade_1125.patch eco/release_1_3.patch eco/release_1_4.patch

r14_source: $(R14_SRC)/applied

$(R14_SRC)/applied: $(R14_BUILD)/stamps/r14_source.md5
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	cd $(R14_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(R14_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	cd $(R14_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_2.patch
	cd $(R14_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/grade_1125.patch
	cd $(R14_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_3.patch
	cd $(R14_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_4.patch
	touch $@

$(R14_RTL): $(R14_SRC)/applied ;

$(R14_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

# The layout reads this netlist, and sign-off's equiv check takes it as
# files.synth. SYNTH_SDC gives the script the grade's constraints.
STAMP_r14_synth = $(R14_SRC)/applied $(R14_RTL) tools/synth.tcl tools/gate_test_enable.py $(R14_SDCS)

r14_synth: $(R14_BUILD)/synth/yushan_est.v

$(R14_BUILD)/synth/yushan_est.v: $(R14_BUILD)/stamps/r14_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(R14_SDC) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(R14_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -q 'constraints $(CURDIR)/$(R14_SDC)$$' $(@D)/synth.log \
	  || { echo "release 1.4 synthesis did not read $(R14_SDC)"; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 1.3's floorplan, grid, pin and scan scripts and settings, with
# release 1.4's build folder and netlist. GRADE_SETTINGS adds the unit gates'
# taps and release 1.3's abstract as pin reference (flow/release_1_4.tcl).
# On the routed database the unit gate taps are aimed again on extracted
# wires, the repair buffers that hold no longer needs go, release 1.1's hold
# ECO follows, then a trim of the taps' flavours and the recovery of slack
# that no path needs, before fill.
R14_LAYOUT_ENV := BUILD_DIR=$(R14_BUILD) NETLIST=$(R14_BUILD)/synth/yushan_est.v \
                SDC_FILES=$(R14_SDC) SHIFT_SDC_FILES=$(R14_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                GRADE_SETTINGS=flow/release_1_4.tcl AIM_INPUT=8_route AIM_OUTPUT=8_aim \
                SURPLUS_INPUT=8_aim SURPLUS_OUTPUT=8_unbuffer HOLD_INPUT=8_unbuffer HOLD_OUTPUT=8_hold \
                TRIM_INPUT=8_hold TRIM_OUTPUT=8_trim RECOVER_INPUT=8_trim RECOVER_OUTPUT=8_recover \
                FINISH_INPUT=8_recover

# $(1) stage, $(2) script, $(3) input, $(4) checks, $(5) further options,
# $(6) further scripts
define r14_stage
STAMP_r14_$(1) = $(3) flow/$(2).tcl $(6) flow/settings.tcl flow/grade_1125.tcl flow/release_1_3.tcl \
                 flow/release_1_4.tcl flow/spares.tcl flow/eco_spares.tcl tools/run_stage.tcl $(R14_SDCS) \
                 views/1_3/yushan_est.lef

$(R14_BUILD)/$(1).odb: $(R14_BUILD)/stamps/r14_$(1).md5
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(4)" \
	  $(LAYPNR) --run-record $(R14_LOGS)/$(1).json $(5) -exit tools/run_stage.tcl \
	  > $(R14_LOGS)/$(1).log 2>&1 || { tail -40 $(R14_LOGS)/$(1).log; exit 1; }

$(R14_BUILD)/$(1).def: $(R14_BUILD)/$(1).odb ;
endef

$(eval $(call r14_stage,1_floorplan,floorplan,$(R14_BUILD)/synth/yushan_est.v,clocked timed,--no-guess))
$(eval $(call r14_stage,2_power_grid,power_grid,$(R14_BUILD)/1_floorplan.odb,power_grid,--no-guess))
$(eval $(call r14_stage,3_scan_swap,scan_swap,$(R14_BUILD)/2_power_grid.odb,power_grid,--no-guess))
$(eval $(call r14_stage,4_global_place,global_place,$(R14_BUILD)/3_scan_swap.odb,clocked,--no-guess))
$(eval $(call r14_stage,5_scan_stitch,scan_stitch,$(R14_BUILD)/4_global_place.odb,,--no-guess))
$(eval $(call r14_stage,6_place,place,$(R14_BUILD)/5_scan_stitch.odb,placement power_grid clocked timed,--no-guess))
$(eval $(call r14_stage,7_cts,cts,$(R14_BUILD)/6_place.odb,placement power_grid clocked,,flow/sram_gates.tcl flow/unit_gates.tcl))
$(eval $(call r14_stage,8_route,route,$(R14_BUILD)/7_cts.odb,routed route_violations))
$(eval $(call r14_stage,8_aim,tap_aim,$(R14_BUILD)/8_route.odb,placement power_grid routed route_violations,,flow/eco_route.tcl))
$(eval $(call r14_stage,8_unbuffer,hold_surplus,$(R14_BUILD)/8_aim.odb,placement power_grid routed route_violations,,flow/eco_route.tcl))
$(eval $(call r14_stage,8_hold,eco_hold,$(R14_BUILD)/8_unbuffer.odb,placement power_grid routed route_violations))
$(eval $(call r14_stage,8_trim,tap_trim,$(R14_BUILD)/8_hold.odb,placement power_grid routed route_violations))
$(eval $(call r14_stage,8_recover,recover,$(R14_BUILD)/8_trim.odb,placement power_grid routed route_violations))
$(eval $(call r14_stage,9_final,finish,$(R14_BUILD)/8_recover.odb,placement power_grid routed))

$(R14_BUILD)/6_place.v: $(R14_BUILD)/6_place.odb ;
$(R14_BUILD)/scan_chains.tsv: $(R14_BUILD)/5_scan_stitch.odb ;
$(R14_BUILD)/final/yushan_est.def $(R14_BUILD)/final/yushan_est.v $(R14_BUILD)/final/yushan_est.spef: $(R14_DB) ;

r14_place: $(R14_BUILD)/6_place.odb
r14_final: $(R14_DB)

STAMP_r14_gds = $(R14_BUILD)/final/yushan_est.def flow/gds.py

r14_gds: $(R14_BUILD)/final/yushan_est.gds

$(R14_BUILD)/final/yushan_est.gds: $(R14_BUILD)/stamps/r14_gds.md5
	$(R14_LAYOUT_ENV) python3 flow/gds.py > $(R14_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(R14_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with release 1.4's patched RTL
# ----------------------------------------------------------------------------

# The placed netlist in CI, the final one at sign-off (R14_EQUIV_NETLIST=...)
R14_EQUIV_NETLIST ?= $(R14_BUILD)/6_place.v
R14_EQCHECK_DIR   := $(R14_BUILD)/eqcheck
STAMP_r14_eqcheck = $(R14_SRC)/applied $(R14_RTL) $(R14_EQUIV_NETLIST) $(R14_BUILD)/synth/yushan_est.v \
                      tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

r14_equivalence: $(R14_EQCHECK_DIR)/pass

$(R14_EQCHECK_DIR)/pass: $(R14_BUILD)/stamps/r14_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(R14_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(R14_EQUIV_NETLIST) $(@D)/in/net.v yushan_est scan_out
	cp -r $(R14_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	echo "$(R14_EQUIV_NETLIST)" > $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.4
# ----------------------------------------------------------------------------

R14_VIEWS_DIR   := $(R14_BUILD)/views
R14_VIEW_INPUTS := $(R14_DB) $(R14_BUILD)/final/yushan_est.spef flow/views.tcl flow/settings.tcl \
                 flow/grade_1125.tcl flow/release_1_3.tcl flow/release_1_4.tcl constraints/1125/clocks.sdc $(R14_SDC)
R14_VIEW_FILES  := $(addprefix $(R14_VIEWS_DIR)/,$(VIEW_NAMES))
R14_VIEW_LIBS   := $(filter %.lib,$(R14_VIEW_FILES))

STAMP_r14_views_abstract := $(R14_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_r14_views_$(corner) := $(R14_VIEW_INPUTS)))

r14_views: $(R14_VIEW_FILES) $(R14_BUILD)/final/yushan_est.gds $(R14_BUILD)/final/yushan_est.v
	ls -l $(R14_VIEW_FILES) $(addprefix $(R14_BUILD)/final/yushan_est.,gds v spef)

$(R14_VIEWS_DIR)/yushan_est.lef: $(R14_BUILD)/stamps/r14_views_abstract.md5
	mkdir -p $(@D) $(R14_LOGS)
	$(R14_LAYOUT_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(R14_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(R14_LOGS)/views_abstract.log; exit 1; }

$(R14_VIEWS_DIR)/yushan_est.sdc: $(R14_VIEWS_DIR)/yushan_est.lef ;

# One session a corner, so that the fast view takes no slow delays
$(R14_VIEW_LIBS): $(R14_VIEWS_DIR)/yushan_est_%.lib: $(R14_BUILD)/stamps/r14_views_%.md5
	mkdir -p $(@D) $(R14_LOGS)
	$(R14_LAYOUT_ENV) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(R14_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(R14_LOGS)/views_$*.log; exit 1; }

# views/1_4 is renewed only here
r14_copy_views: $(R14_VIEW_FILES)
	mkdir -p $(R14_VIEWS)
	cp $(R14_VIEW_FILES) $(R14_VIEWS)/
	md5sum $(addprefix $(R14_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on release 1.4's database
# ----------------------------------------------------------------------------

.PHONY: r14_check r14_stage_slack r14_slvt_share r14_scan_shift r14_clock r14_four_state
.PHONY: r14_read_views r14_image r14_final_equivalence

# The checks read what make built and remake nothing, so that a planted
# fault stands and a missing file fails
r14_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make $(2)"; exit 1; }; done

# Floorplan and scan targets of the placed release 1.4
r14_check:
	$(call r14_need,$(R14_BUILD)/6_place.odb $(R14_BUILD)/scan_chains.tsv,r14_place)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) CHECK_DB=$(R14_BUILD)/6_place.odb $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(R14_LOGS)/check_targets.log 2>&1 || { tail -40 $(R14_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(R14_LOGS)/check_targets.log

r14_stage_slack:
	$(call r14_need,$(R14_DB) $(R14_BUILD)/final/yushan_est.spef,r14_final)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) STAGE_DB=$(R14_DB) STAGE_SPEF=$(R14_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(R14_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(R14_LOGS)/stage_slack.log; tail -5 $(R14_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(R14_LOGS)/stage_slack.log

r14_slvt_share:
	$(call r14_need,$(R14_DB),r14_final)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) SLVT_DB=$(R14_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(R14_LOGS)/slvt_share.log 2>&1 || { tail -12 $(R14_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(R14_LOGS)/slvt_share.log

r14_clock:
	$(call r14_need,$(R14_DB),r14_final)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) CLOCK_DB=$(R14_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(R14_LOGS)/clock_report.log 2>&1 || { tail -20 $(R14_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(R14_LOGS)/clock_report.log | tail -12

R14_SCAN_DIR := $(R14_BUILD)/scan_shift

r14_scan_shift:
	$(call r14_need,$(R14_BUILD)/final/yushan_est.v $(R14_BUILD)/scan_chains.tsv,r14_final)
	rm -rf $(R14_SCAN_DIR) && mkdir -p $(R14_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(R14_BUILD)/final/yushan_est.v \
	  --chains $(R14_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(R14_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(R14_SCAN_DIR)/models.txt) -v $(R14_MODEL) \
	  $(R14_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(R14_SCAN_DIR)/chains.f +period_ns=5 > $(R14_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(R14_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(R14_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(R14_SCAN_DIR)/sim.log)" = "SCAN PASS"

# The patched RTL and bench in four states, at the grade's period, with
# release 1.4's SRAM model
r14_four_state: $(R14_SRC)/applied
	SRAM_MODEL=$(R14_MODEL) DESIGN_JSON=eco/design_1_4.json FOUR_STATE_DIR=$(R14_BUILD)/four_state tools/four_state.sh 1

# The committed views of release 1.4 read back as the parent reads them
r14_read_views:
	$(call r14_need,$(R14_BUILD)/final/yushan_est.v,r14_final)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) VIEWS_DIR=$(R14_VIEWS) VIEW_NETLIST=$(R14_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(R14_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(R14_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(R14_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(R14_LOGS)/read_views.log

r14_image:
	$(call r14_need,$(R14_BUILD)/final/yushan_est.def,r14_final)
	mkdir -p $(R14_BUILD)/reports
	BUILD_DIR=$(R14_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(R14_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(R14_LOGS)/image.log 2>&1 \
	  || { tail -20 $(R14_LOGS)/image.log; exit 1; }

# The final netlist against release 1.4's patched RTL
r14_final_equivalence: $(R14_DB)
	$(MAKE) r14_equivalence R14_EQUIV_NETLIST=$(R14_BUILD)/final/yushan_est.v

# ----------------------------------------------------------------------------
# Bench, early sign-off and sign-off
# ----------------------------------------------------------------------------

r14_bench: $(R14_SRC)/applied
	$(SIGNOFF) run $(R14_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/r14_bench

r14_early: $(R14_BUILD)/6_place.def
	$(SIGNOFF) run $(R14_CONFIG) -j $(THREADS) --early $(R14_BUILD)/6_place.def --out build/signoff/r14_early

R14_OWN_CHECKS := r14_check r14_sram_gates r14_groups r14_hold_buffers r14_stage_slack r14_slvt_share r14_scan_shift \
                  r14_clock r14_four_state r14_read_views r14_image r14_final_equivalence r14_lef r14_worst_paths \
                  r14_duty r14_power_tables

# Worst setup paths at SS and hold paths at FF of each mode, from the
# last whole sign-off run of release 1.4
.PHONY: r14_worst_paths

r14_worst_paths:
	$(call r14_need,build/signoff/yushan_est_1_4/timing,signoff_1_4)
	python3 flow/worst_paths.py build/signoff/yushan_est_1_4 --output $(R14_BUILD)/reports/worst_paths.rst
	@echo "wrote $(R14_BUILD)/reports/worst_paths.rst"

# Worst setup slack at SS of each path class in the grade, release 1.3 and
# release 1.4, read on each routed database with its last sign-off's SS
# extraction. Not among the own checks: a report for the run record.
.PHONY: r14_path_classes
R14_CLASS_BUILDS := yushan_est_1125:flow/grade_1125.tcl yushan_est_1_3:flow/release_1_3.tcl \
                    yushan_est_1_4:flow/release_1_4.tcl

r14_path_classes:
	@for entry in $(R14_CLASS_BUILDS); do \
	  name=$${entry%%:*}; settings=$${entry#*:}; \
	  for file in build/$$name/9_final.odb build/signoff/$$name/parasitics/SS.spef; do \
	    test -e $$file || { echo "$$file is missing: run the sign-off of $$name"; exit 1; }; done; \
	done
	mkdir -p $(R14_BUILD)/reports $(R14_LOGS)
	@for entry in $(R14_CLASS_BUILDS); do \
	  name=$${entry%%:*}; settings=$${entry#*:}; \
	  BUILD_DIR=build/$$name NETLIST=build/$$name/synth/yushan_est.v SDC_FILES=$(R14_SDC) \
	    SHIFT_SDC_FILES=$(R14_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) GRADE_SETTINGS=$$settings \
	    CLASS_DB=build/$$name/9_final.odb CLASS_SPEF=build/signoff/$$name/parasitics/SS.spef \
	    CLASS_REPORT=$(R14_BUILD)/reports/path_classes_$$name.rpt \
	    $(LAYPNR) -exit flow/path_classes.tcl > $(R14_LOGS)/path_classes_$$name.log 2>&1 \
	    || { tail -20 $(R14_LOGS)/path_classes_$$name.log; exit 1; }; \
	  cat $(R14_BUILD)/reports/path_classes_$$name.rpt; \
	done

signoff_1_4: r14_final r14_gds r14_views
	$(call run_begin,$(R14_CONFIG))
	$(SLOT) $(SIGNOFF) run $(R14_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(R14_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)

# ----------------------------------------------------------------------------
# Abstract against release 1.3
# ----------------------------------------------------------------------------

.PHONY: r14_lef

# Release 1.4 is a drop-in for release 1.3. Pins are matched by name, since a
# DEF read-back writes the supply pins first, and OBS is left out.
r14_lef:
	$(call r14_need,$(R14_VIEWS_DIR)/yushan_est.lef,r14_views)
	mkdir -p $(R14_BUILD)/reports
	python3 flow/compare_lef.py views/1_3/yushan_est.lef $(R14_VIEWS_DIR)/yushan_est.lef \
	  --report $(R14_BUILD)/reports/compare_lef.rpt

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

.PHONY: r14_sram_gates

# Every macro clock pin on its own gate in the routed database, with the
# arrivals and the enables' setup slack
r14_sram_gates:
	$(call r14_need,$(R14_DB),r14_final)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) GATE_DB=$(R14_DB) $(LAYPNR) -exit flow/sram_gate_check.tcl \
	  > $(R14_LOGS)/sram_gates.log 2>&1 || { grep -E 'FAIL' $(R14_LOGS)/sram_gates.log | head; tail -3 $(R14_LOGS)/sram_gates.log; exit 1; }
	sed -n '/^SRAM clock gates/,$$p' $(R14_LOGS)/sram_gates.log | grep -v '^\['

# ----------------------------------------------------------------------------
# One bench test of the patched source
# ----------------------------------------------------------------------------

.PHONY: r14_sim

# The simulator with release 1.4's SRAM model and its assertions, at the
# grade's period. Any failed assertion fails the run.
R14_TEST    ?= short
R14_SIM_DIR := $(R14_BUILD)/sim

r14_sim:
	$(call r14_need,$(R14_SRC)/applied,r14_source)
	rm -rf $(R14_SIM_DIR) && mkdir -p $(R14_SIM_DIR)
	python3 -c 'import json; d = json.load(open("eco/design_1_4.json")); print("\n".join(d["files"] + ["$(R14_MODEL)"] + d["bench"]["files"]))' \
	  > $(R14_SIM_DIR)/files.f
	echo "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(R14_SIM_DIR)/files.f
	$(POPPY) sim -f $(R14_SIM_DIR)/files.f --top yushan_est_tb --seed 1 +test=$(R14_TEST) +period_ns=0.88888 \
	  > $(R14_SIM_DIR)/sim.log 2>&1 || touch $(R14_SIM_DIR)/failed
	grep -E -A1 -m 3 'ERROR' $(R14_SIM_DIR)/sim.log || true
	tail -n 1 $(R14_SIM_DIR)/sim.log
	test ! -e $(R14_SIM_DIR)/failed && test "$$(tail -n 1 $(R14_SIM_DIR)/sim.log)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# SRAM enable duty
# ----------------------------------------------------------------------------

.PHONY: r14_duty

# Cycles with ce high over all cycles after the reset, for each SRAM, on the
# workload, the idle-heavy case and the four-user case
r14_duty: $(R14_SRC)/applied
	DUTY_DIR=$(R14_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R14_SRC) workload
	DUTY_DIR=$(R14_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R14_SRC) gaps
	DUTY_DIR=$(R14_BUILD)/duty THREADS=$(THREADS) tools/sram_duty.sh $(R14_SRC) users4

# ----------------------------------------------------------------------------
# Gated groups and hold buffers
# ----------------------------------------------------------------------------

.PHONY: r14_groups r14_hold_buffers

# Each unit gate's register group against the ungated registers at SS and
# FF on the routed database, and each SRAM's lead over the registers that
# drive its inputs
r14_groups:
	$(call r14_need,$(R14_DB),r14_final)
	mkdir -p $(R14_LOGS)
	status=0; for corner in SS FF; do \
	  $(R14_LAYOUT_ENV) GROUP_DB=$(R14_DB) GROUP_CORNER=$$corner $(LAYPNR) -exit flow/clock_groups.tcl \
	    > $(R14_LOGS)/clock_groups_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Gated groups/,$$p' $(R14_LOGS)/clock_groups_$$corner.log; \
	  grep -q '^GROUPS PASS' $(R14_LOGS)/clock_groups_$$corner.log || { tail -3 $(R14_LOGS)/clock_groups_$$corner.log; status=1; }; \
	done; exit $$status

# Hold buffers by cause, at most the grade's 3,584
r14_hold_buffers:
	$(call r14_need,$(R14_DB),r14_final)
	mkdir -p $(R14_LOGS)
	$(R14_LAYOUT_ENV) HOLD_DB=$(R14_DB) HOLD_LIMIT=3584 $(LAYPNR) -exit flow/hold_buffers.tcl \
	  > $(R14_LOGS)/hold_buffers.log 2>&1 || { tail -20 $(R14_LOGS)/hold_buffers.log; exit 1; }
	sed -n '/^Hold buffers/,$$p' $(R14_LOGS)/hold_buffers.log
