# ----------------------------------------------------------------------------
# release_1_2.mk
# Release 1.2 metal-only change on release 1.1's routed database
# ----------------------------------------------------------------------------

R12_BUILD  := build/yushan_est_1_2
R12_CONFIG := signoff/yushan_est_1_2.toml
R12_SRC    := $(R12_BUILD)/src
R12_RTL    := $(addprefix $(R12_SRC)/,$(RTL))
R12_VIEWS  := views/1_2
R12_LOGS   := $(R12_BUILD)/logs
R12_DB     := $(R12_BUILD)/14_metal.odb

.PHONY: r12_source r12_synth r12_base r12_metal r12_gds r12_views r12_copy_views
.PHONY: r12_bench r12_equivalence signoff_r12

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# Release 1.1's patches first, then release 1.2's, on a copy of rtl/ and tb/
STAMP_r12_source = $(RTL) tb/yushan_est_tb.sv tb/fakeram7_256x256.sv eco/rtl.patch eco/tb.patch \
                   eco/release_1_2.patch

r12_source: $(R12_SRC)/applied

$(R12_SRC)/applied: $(R12_BUILD)/stamps/r12_source.md5
	rm -rf $(R12_SRC) && mkdir -p $(R12_SRC)
	cp -r rtl tb $(R12_SRC)/
	cd $(R12_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(R12_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	cd $(R12_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/release_1_2.patch
	touch $@

$(R12_RTL): $(R12_SRC)/applied ;

$(R12_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Sign-off's equiv check reads this netlist. The layout never does: the
# change is made from the spare cells.
STAMP_r12_synth = $(R12_SRC)/applied $(R12_RTL) tools/synth.tcl tools/gate_test_enable.py \
                  constraints/clocks.sdc constraints/func.sdc

r12_synth: $(R12_BUILD)/synth/yushan_est.v

$(R12_BUILD)/synth/yushan_est.v: $(R12_BUILD)/stamps/r12_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(R12_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Base: release 1.1's routed database
# ----------------------------------------------------------------------------

# Release 1.2 starts only from release 1.1's routed DEF of run 8. Every later
# stage and the frozen check read the copy in release 1.2's folder.
STAMP_r12_base = $(ECO_BUILD)/13_final.odb $(ECO_BUILD)/13_final.def $(ECO_BUILD)/13_final.v \
                 $(ECO_BUILD)/final/yushan_est.spef $(ECO_BUILD)/reports/12_spares.tsv eco/base_1_1.md5

r12_base: $(R12_BUILD)/13_base.odb

$(R12_BUILD)/13_base.odb: $(R12_BUILD)/stamps/r12_base.md5
	@if ! (cd $(ECO_BUILD) && md5sum --quiet -c $(CURDIR)/eco/base_1_1.md5); then \
	  echo "Release 1.2 stopped: the rebuilt base $(ECO_BUILD)/13_final.def differs from release 1.1's routed DEF (eco/base_1_1.md5)"; \
	  exit 1; \
	fi
	mkdir -p $(R12_BUILD)/base
	cp $(ECO_BUILD)/13_final.def $(R12_BUILD)/13_base.def
	cp $(ECO_BUILD)/13_final.v $(R12_BUILD)/13_base.v
	cp $(ECO_BUILD)/13_final.def $(R12_BUILD)/base/yushan_est.def
	cp $(ECO_BUILD)/final/yushan_est.v $(ECO_BUILD)/final/yushan_est.spef $(R12_BUILD)/base/
	cp $(ECO_BUILD)/reports/12_spares.tsv $(R12_BUILD)/base/spares.tsv
	cp $(ECO_BUILD)/scan_chains.tsv $(R12_BUILD)/scan_chains.tsv
	cp $(ECO_BUILD)/13_final.odb $@
	@echo "Release 1.2 base: $(ECO_BUILD)/13_final.def equals release 1.1's routed DEF"

$(R12_BUILD)/13_base.def $(R12_BUILD)/13_base.v $(R12_BUILD)/base/yushan_est.def $(R12_BUILD)/base/spares.tsv \
  $(R12_BUILD)/scan_chains.tsv: $(R12_BUILD)/13_base.odb ;

# Release 1.1's files that the base takes, made by its stages, so that
# make release_1_2 also starts from a clean checkout
$(ECO_BUILD)/reports/12_spares.tsv: $(ECO_BUILD)/12_spares.odb ;

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------

# Four sessions: the plan and rewiring on a copy of the database, the touched
# nets routed in a scratch session with every other net held, their wiring
# spliced into the patched DEF, and the database, checks and parasitics.
# Release 1.2's files stay out of constraints/ and of every input of release
# 1.1's stages.
R12_LAYOUT_ENV := BUILD_DIR=$(R12_BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                  SDC_FILES=constraints/func.sdc METAL_SPARES=$(R12_BUILD)/base/spares.tsv \
                  METAL_BEFORE_NETLIST=$(ECO_BUILD)/synth/yushan_est.v \
                  METAL_AFTER_NETLIST=$(R12_BUILD)/synth/yushan_est.v

STAMP_14_metal = $(R12_BUILD)/13_base.odb $(R12_BUILD)/base/spares.tsv $(ECO_BUILD)/synth/yushan_est.v \
                 $(R12_BUILD)/synth/yushan_est.v flow/metal_eco.tcl flow/metal_plan.py flow/eco_cones.py \
                 flow/metal_route.tcl flow/metal_splice.py flow/metal_finish.tcl flow/settings.tcl tools/run_stage.tcl \
                 constraints/clocks.sdc constraints/func.sdc

r12_metal: $(R12_DB)

$(R12_DB): $(R12_BUILD)/stamps/14_metal.md5
	mkdir -p $(R12_LOGS)
	$(R12_LAYOUT_ENV) $(LAYPNR) --run-record $(R12_LOGS)/14_metal_edit.json -exit flow/metal_eco.tcl \
	  > $(R12_LOGS)/14_metal_edit.log 2>&1 || { tail -30 $(R12_LOGS)/14_metal_edit.log; exit 1; }
	$(R12_LAYOUT_ENV) $(LAYPNR) --run-record $(R12_LOGS)/14_metal_route.json -exit flow/metal_route.tcl \
	  > $(R12_LOGS)/14_metal_route.log 2>&1 || { tail -30 $(R12_LOGS)/14_metal_route.log; exit 1; }
	python3 flow/metal_splice.py $(R12_BUILD)/14_metal_patched.def $(R12_BUILD)/14_metal_scratch.def \
	  $(R12_BUILD)/reports/14_metal_nets.tsv $(R12_BUILD)/14_metal_spliced.def
	$(R12_LAYOUT_ENV) STAGE_SCRIPT=flow/metal_finish.tcl STAGE_CHECKS="$(ECO_STAGE_CHECKS)" \
	  $(LAYPNR) --run-record $(R12_LOGS)/14_metal_finish.json -exit tools/run_stage.tcl \
	  > $(R12_LOGS)/14_metal_finish.log 2>&1 || { tail -30 $(R12_LOGS)/14_metal_finish.log; exit 1; }
	@cat $(R12_BUILD)/reports/14_metal.rpt

$(R12_BUILD)/14_metal.def $(R12_BUILD)/14_metal.v $(R12_BUILD)/final/yushan_est.def \
  $(R12_BUILD)/final/yushan_est.v $(R12_BUILD)/final/yushan_est.spef $(R12_BUILD)/reports/14_metal_nets.tsv: $(R12_DB) ;

r12_gds: $(R12_BUILD)/final/yushan_est.gds

STAMP_r12_gds = $(R12_BUILD)/final/yushan_est.def flow/gds.py

$(R12_BUILD)/final/yushan_est.gds: $(R12_BUILD)/stamps/r12_gds.md5
	$(R12_LAYOUT_ENV) python3 flow/gds.py > $(R12_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(R12_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of release 1.2's netlist with the patched RTL
# ----------------------------------------------------------------------------

R12_EQCHECK_DIR := $(R12_BUILD)/eqcheck
STAMP_r12_eqcheck = $(R12_SRC)/applied $(R12_RTL) $(R12_BUILD)/final/yushan_est.v \
                    $(R12_BUILD)/synth/yushan_est.v tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

r12_equivalence: $(R12_EQCHECK_DIR)/pass

$(R12_EQCHECK_DIR)/pass: $(R12_BUILD)/stamps/r12_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(R12_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(R12_BUILD)/final/yushan_est.v $(@D)/in/net.v yushan_est scan_out
	cp -r $(R12_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------

R12_VIEWS_DIR   := $(R12_BUILD)/views
R12_VIEW_INPUTS := $(R12_DB) $(R12_BUILD)/final/yushan_est.spef flow/views.tcl \
                   flow/settings.tcl constraints/clocks.sdc constraints/func.sdc
R12_VIEW_FILES  := $(addprefix $(R12_VIEWS_DIR)/,$(VIEW_NAMES))
R12_VIEW_LIBS   := $(filter %.lib,$(R12_VIEW_FILES))

STAMP_r12_views_abstract := $(R12_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_r12_views_$(corner) := $(R12_VIEW_INPUTS)))

r12_views: $(R12_VIEW_FILES) $(R12_BUILD)/final/yushan_est.gds $(R12_BUILD)/final/yushan_est.v
	ls -l $(R12_VIEW_FILES) $(addprefix $(R12_BUILD)/final/yushan_est.,gds v spef)

$(R12_VIEWS_DIR)/yushan_est.lef: $(R12_BUILD)/stamps/r12_views_abstract.md5
	mkdir -p $(@D) $(R12_LOGS)
	$(R12_LAYOUT_ENV) VIEW_DB=$(R12_DB) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(R12_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(R12_LOGS)/views_abstract.log; exit 1; }

$(R12_VIEWS_DIR)/yushan_est.sdc: $(R12_VIEWS_DIR)/yushan_est.lef ;

# One session a corner, so that the fast view takes no slow delays
$(R12_VIEW_LIBS): $(R12_VIEWS_DIR)/yushan_est_%.lib: $(R12_BUILD)/stamps/r12_views_%.md5
	mkdir -p $(@D) $(R12_LOGS)
	$(R12_LAYOUT_ENV) VIEW_DB=$(R12_DB) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(R12_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(R12_LOGS)/views_$*.log; exit 1; }

# views/1_2 is renewed only here, and sign-off's rebuilt check holds it
# equal to the views just built
r12_copy_views: $(R12_VIEW_FILES)
	mkdir -p $(R12_VIEWS)
	cp $(R12_VIEW_FILES) $(R12_VIEWS)/
	md5sum $(addprefix $(R12_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on release 1.2's database
# ----------------------------------------------------------------------------

.PHONY: r12_check r12_stage_slack r12_slvt_share r12_scan_shift r12_clock r12_four_state
.PHONY: r12_read_views r12_image r12_supply r12_rerouted

# The checks read what make r12_metal built and remake nothing, so that a
# planted fault stands and a missing file fails
r12_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make r12_metal"; exit 1; }; done

# Fill stays in release 1.2, and the check leaves it out of the cell area
r12_check:
	$(call r12_need,$(R12_DB) $(R12_BUILD)/scan_chains.tsv)
	mkdir -p $(R12_LOGS)
	$(R12_LAYOUT_ENV) CHECK_DB=$(R12_DB) $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(R12_LOGS)/check_targets.log 2>&1 || { tail -40 $(R12_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(R12_LOGS)/check_targets.log

r12_stage_slack:
	$(call r12_need,$(R12_DB) $(R12_BUILD)/final/yushan_est.spef)
	mkdir -p $(R12_LOGS)
	$(R12_LAYOUT_ENV) STAGE_DB=$(R12_DB) STAGE_SPEF=$(R12_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(R12_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(R12_LOGS)/stage_slack.log; tail -5 $(R12_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(R12_LOGS)/stage_slack.log

r12_slvt_share:
	$(call r12_need,$(R12_DB))
	mkdir -p $(R12_LOGS)
	$(R12_LAYOUT_ENV) SLVT_DB=$(R12_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(R12_LOGS)/slvt_share.log 2>&1 || { tail -12 $(R12_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(R12_LOGS)/slvt_share.log

r12_clock:
	$(call r12_need,$(R12_DB))
	mkdir -p $(R12_LOGS)
	$(R12_LAYOUT_ENV) CLOCK_DB=$(R12_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(R12_LOGS)/clock_report.log 2>&1 || { tail -20 $(R12_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(R12_LOGS)/clock_report.log | tail -12

# The chains are release 1.0's, which both later releases keep
R12_SCAN_DIR := $(R12_BUILD)/scan_shift

r12_scan_shift:
	$(call r12_need,$(R12_BUILD)/final/yushan_est.v $(R12_BUILD)/scan_chains.tsv)
	rm -rf $(R12_SCAN_DIR) && mkdir -p $(R12_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(R12_BUILD)/final/yushan_est.v \
	  --chains $(R12_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(R12_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(R12_SCAN_DIR)/models.txt) -v tb/fakeram7_256x256.sv \
	  $(R12_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(R12_SCAN_DIR)/chains.f +period_ns=5 > $(R12_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(R12_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(R12_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(R12_SCAN_DIR)/sim.log)" = "SCAN PASS"

# The patched RTL and bench in four states
r12_four_state: $(R12_SRC)/applied
	DESIGN_JSON=eco/design_1_2.json FOUR_STATE_DIR=$(R12_BUILD)/four_state tools/four_state.sh 1

# The committed views of release 1.2 read back as the parent reads them
r12_read_views:
	$(call r12_need,$(R12_BUILD)/final/yushan_est.v)
	mkdir -p $(R12_LOGS)
	$(R12_LAYOUT_ENV) VIEWS_DIR=$(R12_VIEWS) VIEW_NETLIST=$(R12_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(R12_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(R12_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(R12_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(R12_LOGS)/read_views.log

# Release 1.2's layout picture, under build/ until make pictures copies it
r12_image:
	$(call r12_need,$(R12_BUILD)/final/yushan_est.def)
	mkdir -p $(R12_BUILD)/reports
	BUILD_DIR=$(R12_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(R12_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(R12_LOGS)/image.log 2>&1 \
	  || { tail -20 $(R12_LOGS)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Bench and sign-off
# ----------------------------------------------------------------------------

r12_bench: $(R12_SRC)/applied
	$(SIGNOFF) run $(R12_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/r12_bench

R12_OWN_CHECKS := r12_check r12_stage_slack r12_slvt_share r12_scan_shift r12_clock r12_four_state \
                  r12_read_views r12_image r12_equivalence r12_supply r12_rerouted

signoff_r12: r12_metal r12_gds r12_views
	$(call run_begin,$(R12_CONFIG))
	$(SLOT) $(SIGNOFF) run $(R12_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(R12_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)

# ----------------------------------------------------------------------------
# Hold by start point and the read path, before and after
# ----------------------------------------------------------------------------

.PHONY: hold_tables

# Each release's routed database with the parasitics of its own last whole
# sign-off run, from build/signoff, one session for each mode and corner.
# The read-data bits that release 1.2 changed are timed on releases 1.1 and
# 1.2 at each corner.
HOLD_CASES    := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode):$(corner)))
HOLD_RELEASES := $(BUILD):9_final:yushan_est $(ECO_BUILD):13_final:yushan_est_eco \
                 $(R12_BUILD):14_metal:yushan_est_1_2

hold_tables:
	$(call eco_need,$(BUILD)/9_final.odb build/signoff/yushan_est/parasitics/FF.spef)
	$(call eco_need,$(ECO_DB) build/signoff/yushan_est_eco/parasitics/FF.spef)
	$(call r12_need,$(R12_DB) build/signoff/yushan_est_1_2/parasitics/FF.spef)
	for release in $(HOLD_RELEASES); do \
	  IFS=: read folder stage name <<< "$$release"; mkdir -p $$folder/logs; \
	  for case in $(HOLD_CASES); do \
	    mode=$${case%:*}; corner=$${case#*:}; \
	    BUILD_DIR=$$folder THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES=constraints/func.sdc \
	      HOLD_DB=$$folder/$$stage.odb HOLD_SPEF=build/signoff/$$name/parasitics/@.spef \
	      HOLD_MODE=$$mode HOLD_CORNER=$$corner $(LAYPNR) -exit flow/hold_by_port.tcl \
	      > $$folder/logs/hold_by_port_$${mode}_$${corner}.log 2>&1 \
	      || { tail -20 $$folder/logs/hold_by_port_$${mode}_$${corner}.log; exit 1; }; \
	  done; \
	done
	for release in $(wordlist 2,3,$(HOLD_RELEASES)); do \
	  IFS=: read folder stage name <<< "$$release"; \
	  for corner in slow typical fast; do \
	    BUILD_DIR=$$folder THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES=constraints/func.sdc \
	      PATH_DB=$$folder/$$stage.odb PATH_SPEF=build/signoff/$$name/parasitics/@.spef \
	      PATH_CORNER=$$corner $(LAYPNR) -exit flow/read_path.tcl > $$folder/logs/read_path_$$corner.log 2>&1 \
	      || { tail -20 $$folder/logs/read_path_$$corner.log; exit 1; }; \
	  done; \
	done
	for release in $(HOLD_RELEASES); do \
	  folder=$${release%%:*}; echo "$$folder"; \
	  grep -h -E '^  (func|shift) ' $$folder/reports/hold_by_port_*.rpt | sort; \
	  if ls $$folder/reports/read_path_*.rpt > /dev/null 2>&1; then \
	    grep -h -E '^  (SS|TT|FF) ' $$folder/reports/read_path_*.rpt; fi; \
	done

# ----------------------------------------------------------------------------
# Supply wiring and rerouted nets against release 1.1
# ----------------------------------------------------------------------------

# The grid shares M1, M2 and M5 to M7 with signals, which sign-off's frozen
# layers leave free, so its special wiring is compared with the base here
r12_supply:
	$(call r12_need,$(R12_BUILD)/base/yushan_est.def $(R12_BUILD)/final/yushan_est.def)
	python3 flow/compare_supply.py $(R12_BUILD)/base/yushan_est.def $(R12_BUILD)/final/yushan_est.def \
	  --report $(R12_BUILD)/reports/compare_supply.rpt

# Every net whose wiring or pins changed must be on the stage's list
r12_rerouted:
	$(call r12_need,$(R12_BUILD)/base/yushan_est.def $(R12_BUILD)/final/yushan_est.def \
	  $(R12_BUILD)/reports/14_metal_nets.tsv)
	python3 flow/compare_nets.py $(R12_BUILD)/base/yushan_est.def $(R12_BUILD)/final/yushan_est.def \
	  $(R12_BUILD)/reports/14_metal_nets.tsv --report $(R12_BUILD)/reports/compare_nets.tsv
