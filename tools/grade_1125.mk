# ----------------------------------------------------------------------------
# grade_1125.mk
# The 1.125 GHz grade: release 1.2's function implemented afresh
# ----------------------------------------------------------------------------

# The grade is a new base, built from release 1.2's patched RTL with one more
# patch for its ID, at the grade's own constraints. Its files stay out of
# every input of releases 1.0, 1.1 and 1.2: the constraints sit in
# constraints/1125/, which constraints/*.sdc does not match.
G_BUILD  := build/yushan_est_1125
G_CONFIG := signoff/yushan_est_1125.toml
G_SRC    := $(G_BUILD)/src
G_RTL    := $(addprefix $(G_SRC)/,$(RTL))
G_VIEWS  := views/1125
G_LOGS   := $(G_BUILD)/logs
G_SDC    := constraints/1125/func.sdc
G_SHIFT  := constraints/1125/shift.sdc
G_SDCS   := constraints/1125/clocks.sdc $(G_SDC) $(G_SHIFT)
G_DB     := $(G_BUILD)/9_final.odb

.PHONY: grade_source grade_synth grade_place grade_final grade_gds grade_views grade_copy_views
.PHONY: grade_bench grade_equivalence grade_early signoff_1125

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# Release 1.1's and 1.2's patches, then the grade's ID patch
STAMP_grade_source = $(RTL) tb/yushan_est_tb.sv tb/fakeram7_256x256.sv eco/rtl.patch eco/tb.patch \
                     eco/release_1_2.patch eco/grade_1125.patch

grade_source: $(G_SRC)/applied

$(G_SRC)/applied: $(G_BUILD)/stamps/grade_source.md5
	rm -rf $(G_SRC) && mkdir -p $(G_SRC)
	cp -r rtl tb $(G_SRC)/
	cd $(G_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(G_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	cd $(G_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_2.patch
	cd $(G_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/grade_1125.patch
	touch $@

$(G_RTL): $(G_SRC)/applied ;

$(G_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

# The layout reads this netlist, and sign-off's equiv check takes it as
# files.synth. SYNTH_SDC gives the script the grade's constraints.
STAMP_grade_synth = $(G_SRC)/applied $(G_RTL) tools/synth.tcl tools/gate_test_enable.py $(G_SDCS)

grade_synth: $(G_BUILD)/synth/yushan_est.v

$(G_BUILD)/synth/yushan_est.v: $(G_BUILD)/stamps/grade_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(G_SDC) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(G_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -q 'constraints $(CURDIR)/$(G_SDC)$$' $(@D)/synth.log \
	  || { echo "grade synthesis did not read $(G_SDC)"; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 1.0's floorplan, grid, pin and scan scripts, with the grade's build
# folder, netlist and constraints. GRADE_SETTINGS adds the grade's own
# placement, tree and repair settings (flow/grade_1125.tcl). The routed
# database takes release 1.1's hold repair before fill, against sign-off's
# 10 ps at every corner in both modes.
G_LAYOUT_ENV := BUILD_DIR=$(G_BUILD) NETLIST=$(G_BUILD)/synth/yushan_est.v \
                SDC_FILES=$(G_SDC) SHIFT_SDC_FILES=$(G_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                GRADE_SETTINGS=flow/grade_1125.tcl HOLD_INPUT=8_route HOLD_OUTPUT=8_hold FINISH_INPUT=8_hold

# $(1) stage, $(2) script, $(3) input, $(4) checks, $(5) further options
define grade_stage
STAMP_grade_$(1) = $(3) flow/$(2).tcl flow/settings.tcl flow/grade_1125.tcl flow/spares.tcl tools/run_stage.tcl $(G_SDCS) \
                   views/1_2/yushan_est.lef flow/eco_spares.tcl

$(G_BUILD)/$(1).odb: $(G_BUILD)/stamps/grade_$(1).md5
	mkdir -p $(G_LOGS)
	$(G_LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(4)" \
	  $(LAYPNR) --run-record $(G_LOGS)/$(1).json $(5) -exit tools/run_stage.tcl \
	  > $(G_LOGS)/$(1).log 2>&1 || { tail -40 $(G_LOGS)/$(1).log; exit 1; }

$(G_BUILD)/$(1).def: $(G_BUILD)/$(1).odb ;
endef

$(eval $(call grade_stage,1_floorplan,floorplan,$(G_BUILD)/synth/yushan_est.v,clocked timed,--no-guess))
$(eval $(call grade_stage,2_power_grid,power_grid,$(G_BUILD)/1_floorplan.odb,power_grid,--no-guess))
$(eval $(call grade_stage,3_scan_swap,scan_swap,$(G_BUILD)/2_power_grid.odb,power_grid,--no-guess))
$(eval $(call grade_stage,4_global_place,global_place,$(G_BUILD)/3_scan_swap.odb,clocked,--no-guess))
$(eval $(call grade_stage,5_scan_stitch,scan_stitch,$(G_BUILD)/4_global_place.odb,,--no-guess))
$(eval $(call grade_stage,6_place,place,$(G_BUILD)/5_scan_stitch.odb,placement power_grid clocked timed,--no-guess))
$(eval $(call grade_stage,7_cts,cts,$(G_BUILD)/6_place.odb,placement power_grid clocked))
$(eval $(call grade_stage,8_route,route,$(G_BUILD)/7_cts.odb,routed route_violations))
$(eval $(call grade_stage,8_hold,eco_hold,$(G_BUILD)/8_route.odb,placement power_grid routed route_violations))
$(eval $(call grade_stage,9_final,finish,$(G_BUILD)/8_hold.odb,placement power_grid routed))

$(G_BUILD)/6_place.v: $(G_BUILD)/6_place.odb ;
$(G_BUILD)/scan_chains.tsv: $(G_BUILD)/5_scan_stitch.odb ;
$(G_BUILD)/final/yushan_est.def $(G_BUILD)/final/yushan_est.v $(G_BUILD)/final/yushan_est.spef: $(G_DB) ;

grade_place: $(G_BUILD)/6_place.odb
grade_final: $(G_DB)

STAMP_grade_gds = $(G_BUILD)/final/yushan_est.def flow/gds.py

grade_gds: $(G_BUILD)/final/yushan_est.gds

$(G_BUILD)/final/yushan_est.gds: $(G_BUILD)/stamps/grade_gds.md5
	$(G_LAYOUT_ENV) python3 flow/gds.py > $(G_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(G_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with the grade's patched RTL
# ----------------------------------------------------------------------------

# The placed netlist in CI, the final one at sign-off (G_EQUIV_NETLIST=...)
G_EQUIV_NETLIST ?= $(G_BUILD)/6_place.v
G_EQCHECK_DIR   := $(G_BUILD)/eqcheck
STAMP_grade_eqcheck = $(G_SRC)/applied $(G_RTL) $(G_EQUIV_NETLIST) $(G_BUILD)/synth/yushan_est.v \
                      tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

grade_equivalence: $(G_EQCHECK_DIR)/pass

$(G_EQCHECK_DIR)/pass: $(G_BUILD)/stamps/grade_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(G_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(G_EQUIV_NETLIST) $(@D)/in/net.v yushan_est scan_out
	cp -r $(G_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	echo "$(G_EQUIV_NETLIST)" > $@

# ----------------------------------------------------------------------------
# Hand-off views of the grade
# ----------------------------------------------------------------------------

G_VIEWS_DIR   := $(G_BUILD)/views
G_VIEW_INPUTS := $(G_DB) $(G_BUILD)/final/yushan_est.spef flow/views.tcl flow/settings.tcl \
                 flow/grade_1125.tcl constraints/1125/clocks.sdc $(G_SDC)
G_VIEW_FILES  := $(addprefix $(G_VIEWS_DIR)/,$(VIEW_NAMES))
G_VIEW_LIBS   := $(filter %.lib,$(G_VIEW_FILES))

STAMP_grade_views_abstract := $(G_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_grade_views_$(corner) := $(G_VIEW_INPUTS)))

grade_views: $(G_VIEW_FILES) $(G_BUILD)/final/yushan_est.gds $(G_BUILD)/final/yushan_est.v
	ls -l $(G_VIEW_FILES) $(addprefix $(G_BUILD)/final/yushan_est.,gds v spef)

$(G_VIEWS_DIR)/yushan_est.lef: $(G_BUILD)/stamps/grade_views_abstract.md5
	mkdir -p $(@D) $(G_LOGS)
	$(G_LAYOUT_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(G_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(G_LOGS)/views_abstract.log; exit 1; }

$(G_VIEWS_DIR)/yushan_est.sdc: $(G_VIEWS_DIR)/yushan_est.lef ;

# One session a corner, so that the fast view takes no slow delays
$(G_VIEW_LIBS): $(G_VIEWS_DIR)/yushan_est_%.lib: $(G_BUILD)/stamps/grade_views_%.md5
	mkdir -p $(@D) $(G_LOGS)
	$(G_LAYOUT_ENV) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(G_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(G_LOGS)/views_$*.log; exit 1; }

# views/1125 is renewed only here
grade_copy_views: $(G_VIEW_FILES)
	mkdir -p $(G_VIEWS)
	cp $(G_VIEW_FILES) $(G_VIEWS)/
	md5sum $(addprefix $(G_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on the grade's database
# ----------------------------------------------------------------------------

.PHONY: grade_check grade_stage_slack grade_slvt_share grade_scan_shift grade_clock grade_four_state
.PHONY: grade_read_views grade_image grade_final_equivalence

# The checks read what make built and remake nothing, so that a planted
# fault stands and a missing file fails
grade_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make $(2)"; exit 1; }; done

# Floorplan and scan targets of the placed grade
grade_check:
	$(call grade_need,$(G_BUILD)/6_place.odb $(G_BUILD)/scan_chains.tsv,grade_place)
	mkdir -p $(G_LOGS)
	$(G_LAYOUT_ENV) CHECK_DB=$(G_BUILD)/6_place.odb $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(G_LOGS)/check_targets.log 2>&1 || { tail -40 $(G_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(G_LOGS)/check_targets.log

grade_stage_slack:
	$(call grade_need,$(G_DB) $(G_BUILD)/final/yushan_est.spef,grade_final)
	mkdir -p $(G_LOGS)
	$(G_LAYOUT_ENV) STAGE_DB=$(G_DB) STAGE_SPEF=$(G_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(G_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(G_LOGS)/stage_slack.log; tail -5 $(G_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(G_LOGS)/stage_slack.log

grade_slvt_share:
	$(call grade_need,$(G_DB),grade_final)
	mkdir -p $(G_LOGS)
	$(G_LAYOUT_ENV) SLVT_DB=$(G_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(G_LOGS)/slvt_share.log 2>&1 || { tail -12 $(G_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(G_LOGS)/slvt_share.log

grade_clock:
	$(call grade_need,$(G_DB),grade_final)
	mkdir -p $(G_LOGS)
	$(G_LAYOUT_ENV) CLOCK_DB=$(G_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(G_LOGS)/clock_report.log 2>&1 || { tail -20 $(G_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(G_LOGS)/clock_report.log | tail -12

G_SCAN_DIR := $(G_BUILD)/scan_shift

grade_scan_shift:
	$(call grade_need,$(G_BUILD)/final/yushan_est.v $(G_BUILD)/scan_chains.tsv,grade_final)
	rm -rf $(G_SCAN_DIR) && mkdir -p $(G_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(G_BUILD)/final/yushan_est.v \
	  --chains $(G_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(G_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(G_SCAN_DIR)/models.txt) -v tb/fakeram7_256x256.sv \
	  $(G_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(G_SCAN_DIR)/chains.f +period_ns=5 > $(G_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(G_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(G_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(G_SCAN_DIR)/sim.log)" = "SCAN PASS"

# The patched RTL and bench in four states, at the grade's period
grade_four_state: $(G_SRC)/applied
	DESIGN_JSON=eco/design_1125.json FOUR_STATE_DIR=$(G_BUILD)/four_state tools/four_state.sh 1

# The committed views of the grade read back as the parent reads them
grade_read_views:
	$(call grade_need,$(G_BUILD)/final/yushan_est.v,grade_final)
	mkdir -p $(G_LOGS)
	$(G_LAYOUT_ENV) VIEWS_DIR=$(G_VIEWS) VIEW_NETLIST=$(G_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(G_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(G_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(G_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(G_LOGS)/read_views.log

grade_image:
	$(call grade_need,$(G_BUILD)/final/yushan_est.def,grade_final)
	mkdir -p $(G_BUILD)/reports
	BUILD_DIR=$(G_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(G_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(G_LOGS)/image.log 2>&1 \
	  || { tail -20 $(G_LOGS)/image.log; exit 1; }

# The final netlist against the grade's patched RTL
grade_final_equivalence: $(G_DB)
	$(MAKE) grade_equivalence G_EQUIV_NETLIST=$(G_BUILD)/final/yushan_est.v

# ----------------------------------------------------------------------------
# Bench, early sign-off and sign-off
# ----------------------------------------------------------------------------

grade_bench: $(G_SRC)/applied
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/grade_bench

grade_early: $(G_BUILD)/6_place.def
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --early $(G_BUILD)/6_place.def --out build/signoff/grade_early

G_OWN_CHECKS := grade_check grade_stage_slack grade_slvt_share grade_scan_shift grade_clock grade_four_state \
                grade_read_views grade_image grade_final_equivalence grade_lef grade_worst_paths

# Worst setup paths at SS and hold paths at FF of each mode, from the
# grade's last whole sign-off run
.PHONY: grade_worst_paths

grade_worst_paths:
	$(call grade_need,build/signoff/yushan_est_1125/timing,signoff_1125)
	python3 flow/worst_paths.py build/signoff/yushan_est_1125 --output $(G_BUILD)/reports/worst_paths.rst
	@echo "wrote $(G_BUILD)/reports/worst_paths.rst"

signoff_1125: grade_final grade_gds grade_views
	$(call run_begin,$(G_CONFIG))
	$(SLOT) $(SIGNOFF) run $(G_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(G_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)

# ----------------------------------------------------------------------------
# Abstract against release 1.2
# ----------------------------------------------------------------------------

.PHONY: grade_lef

# The grade is a drop-in for release 1.2. Pins are matched by name, since a
# DEF read-back writes the supply pins first, and OBS is left out.
grade_lef:
	$(call grade_need,$(G_VIEWS_DIR)/yushan_est.lef,grade_views)
	mkdir -p $(G_BUILD)/reports
	python3 flow/compare_lef.py views/1_2/yushan_est.lef $(G_VIEWS_DIR)/yushan_est.lef \
	  --report $(G_BUILD)/reports/compare_lef.rpt
