# ----------------------------------------------------------------------------
# Makefile
# Build, layout and sign-off of yushan_est
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF      ?= signoff

BUILD  := build/yushan_est
CONFIG := signoff/yushan_est.toml
EQUIV_NETLIST   := $(BUILD)/6_place.v
EARLY_DEF       := $(BUILD)/6_place.def

RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

empty :=
space := $(empty) $(empty)
comma := ,

export PLATFORM_DIR

# Checks of the bench runs; CI leaves mutants and coverage of some
# configurations to sign-off
BENCH_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch place
.PHONY: cts route final gds
.PHONY: equivalence early bench check ci ci_base ci_1_6 ci_synth ci_benches signoff signoff_base release release_base
.PHONY: release_1125 release_1_3 release_1_4 release_1_5 release_1_6 model_checks
.PHONY: formal record record_1125 record_1_3 record_1_4 record_1_5 record_1_6
.PHONY: pictures clean FORCE
all: synth

include tools/tools.mk
include tools/checks.mk
include tools/power.mk
include tools/views.mk
include tools/eco.mk
include tools/grade_1125.mk
include tools/release_1_3.mk
include tools/release_1_4.mk
include tools/release_1_5.mk
include tools/release_1_6.mk
include tools/power_tables.mk
include tools/release.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a stage is
# redone for a change of content and never for a date alone
STAMP_synth   = $(RTL) tools/synth.tcl tools/gate_test_enable.py constraints/clocks.sdc constraints/func.sdc

$(BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth:        $(BUILD)/synth/yushan_est.v
floorplan:    $(BUILD)/1_floorplan.odb
power_grid:   $(BUILD)/2_power_grid.odb
scan_swap:    $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
scan_stitch:  $(BUILD)/5_scan_stitch.odb
place:        $(BUILD)/6_place.odb
cts:          $(BUILD)/7_cts.odb
route:        $(BUILD)/8_route.odb
final:        $(BUILD)/9_final.odb
gds:          $(BUILD)/final/yushan_est.gds

equivalence: $(EQUIV_DONE)

early: $(EARLY_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(EARLY_DEF) --out build/signoff/early

bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/bench

# CI runs, in four makes side by side: the model's checks, the lock, design
# and bench checks of every configuration that make release builds, with
# mutants and coverage on release 1.0's RTL and on release 1.6's, the two
# bases that are built afresh in CI (release 1.0 and release 1.6) through
# placement, with the equivalence of their placed netlists, their early
# sign-off and their floorplan and scan targets, release 1.6's pass time,
# and the early sign-off of the grade and releases 1.3 to 1.5 on their
# synthesized netlists. Their placements, the routed views with their LEF
# comparisons and the other configurations' mutants and coverage run in make
# signoff.
CI_BENCH := lock,design,bench

ci:
	$(MAKE) -j4 ci_base ci_1_6 ci_synth ci_benches

ci_base:
	$(MAKE) -j1 place equivalence early check formal bench

ci_1_6:
	$(MAKE) -j1 r16_bench r16_pass_time r16_place r16_equivalence r16_early r16_check

ci_synth:
	$(MAKE) -j1 grade_synth_early r13_synth_early grade_bench r13_bench BENCH_ONLY=$(CI_BENCH)

ci_benches:
	$(MAKE) -j1 model_checks r14_synth_early r14_bench r15_synth_early r15_bench BENCH_ONLY=$(CI_BENCH)

# The model's self-checks, and the committed expected files of both removals
# against the model
model_checks:
	python3 model/test_model.py
	python3 model/yushan_model.py --check-all --removal constant
	python3 model/yushan_model.py --check-all

# Early sign-off of a level that CI doesn't place judges no taps
.PHONY: grade_synth_early r13_synth_early r14_synth_early r15_synth_early

r15_synth_early: $(R15_BUILD)/synth/yushan_est.v
	$(SIGNOFF) run $(R15_CONFIG) -j $(THREADS) --early $< --out build/signoff/r15_synth_early

r14_synth_early: $(R14_BUILD)/synth/yushan_est.v
	$(SIGNOFF) run $(R14_CONFIG) -j $(THREADS) --early $< --out build/signoff/r14_synth_early

grade_synth_early: $(G_BUILD)/synth/yushan_est.v
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --early $< --out build/signoff/grade_synth_early

r13_synth_early: $(R13_BUILD)/synth/yushan_est.v
	$(SIGNOFF) run $(R13_CONFIG) -j $(THREADS) --early $< --out build/signoff/r13_synth_early

# The project's own checks run whatever the verdict, and any failure fails
OWN_CHECKS := check stage_slack slvt_share scan_shift clock four_state image read_views

# Each configuration is signed off as soon as its database exists, in one
# make, so that the bases are built once. Releases 1.1 and 1.2 wait for the
# routed databases that they change, and the grade and release 1.3 need none.
# Two whole sign-offs took about 30 GB together, so no more than two run side
# by side (tools/signoff_slot.sh).
SIGNOFF_SLOTS := 2
SLOT          := tools/signoff_slot.sh $(SIGNOFF_SLOTS)

signoff:
	+$(call start_run,$(SIGNOFFS),,-j5)

signoff_base: final gds views
	$(call run_begin,$(CONFIG))
	$(SLOT) $(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(OWN_CHECKS) worst_paths congestion_image; $(call run_result,own)
	$(run_verdict)

# Every result rebuilt from the committed files, signed off at the release bars
release:
	+$(call start_run,$(SIGNOFFS),--release,-j5)

# Release 1.0 alone
release_base:
	+$(call start_run,signoff_base,--release)

# The 1.125 GHz grade alone
release_1125:
	+$(call start_run,signoff_1125,--release)

# Release 1.3 alone
release_1_3:
	+$(call start_run,signoff_1_3,--release)

# Release 1.4 alone
release_1_4:
	+$(call start_run,signoff_1_4,--release)

# Release 1.5 alone
release_1_5:
	+$(call start_run,signoff_1_5,--release)

# Release 1.6 alone
release_1_6:
	+$(call start_run,signoff_1_6,--release)

# The layout pictures of the grade and releases 1.3 to 1.6, renewed
# only here from the last build. The congestion picture stays run 6's, whose
# routed DEF release 1.0 still has, and make congestion_image IMAGE_LABEL=...
# renews it under build/.
pictures:
	cp $(G_BUILD)/reports/layout.png doc/images/layout_1125.png
	cp $(R13_BUILD)/reports/layout.png doc/images/layout_1_3.png
	cp $(R14_BUILD)/reports/layout.png doc/images/layout_1_4.png
	cp $(R15_BUILD)/reports/layout.png doc/images/layout_1_5.png
	cp $(R16_BUILD)/reports/layout.png doc/images/layout_1_6.png

# The update unit's first-pass register read inverted changes no output
formal:
	mkdir -p build/formal
	cd tb/formal && sby -f update_first.sby -d $(CURDIR)/build/formal/update_first
	grep -q PASS build/formal/update_first/status

# Renews runs/signoff.csv from whole runs of every configuration that make
# release builds, outside CI
record: final gds views grade_final grade_gds grade_views r13_final r13_gds r13_views \
        r14_final r14_gds r14_views r15_final r15_gds r15_views r16_final r16_gds r16_views
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(R13_CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(R14_CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(R15_CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(R16_CONFIG) -j $(THREADS) --record

# The grade's figures alone
record_1125: grade_final grade_gds grade_views
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --record

# Release 1.3's figures alone
record_1_3: r13_final r13_gds r13_views
	$(SIGNOFF) run $(R13_CONFIG) -j $(THREADS) --record

# Release 1.4's figures alone
record_1_4: r14_final r14_gds r14_views
	$(SIGNOFF) run $(R14_CONFIG) -j $(THREADS) --record

# Release 1.5's figures alone
record_1_5: r15_final r15_gds r15_views
	$(SIGNOFF) run $(R15_CONFIG) -j $(THREADS) --record

# Release 1.6's figures alone
record_1_6: r16_final r16_gds r16_views
	$(SIGNOFF) run $(R16_CONFIG) -j $(THREADS) --record

clean:
	rm -rf $(BUILD) $(G_BUILD) $(R13_BUILD) $(R14_BUILD) $(R15_BUILD) $(R16_BUILD) build/signoff/bench build/signoff/early \
	  build/signoff/grade_bench build/signoff/grade_synth_early build/signoff/r13_bench build/signoff/r13_synth_early \
	  build/signoff/r14_bench build/signoff/r14_synth_early build/signoff/r15_bench build/signoff/r15_early \
	  build/signoff/r15_synth_early build/signoff/r16_bench build/signoff/r16_early
