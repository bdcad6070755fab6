# ----------------------------------------------------------------------------
# release.mk
# Sign-off runs: lock, commit record and verdicts
# ----------------------------------------------------------------------------

RUN_GUARD := tools/release_guard.sh
SIGNOFFS  ?= signoff_base signoff_1125 signoff_1_3 signoff_1_4 signoff_1_5 signoff_1_6

.PHONY: faults faults_base faults_1125 faults_1_3 faults_1_4 faults_1_5 faults_1_6
.PHONY: release_machinery_test

# ----------------------------------------------------------------------------
# One make at a time while a run holds the build folder
# ----------------------------------------------------------------------------

# Every make reads this before any rule, so a second make stops before it
# builds or removes anything. The run's own makes carry RELEASE_RUN.
RUN_DRY    := $(findstring n,$(firstword -$(MAKEFLAGS)))
RUN_HOLDER := $(shell $(RUN_GUARD) holder)

ifneq ($(RUN_HOLDER),)
ifeq ($(RUN_DRY),)
$(error $(RUN_HOLDER))
endif
endif

# A sign-off target started by hand would have no run to record it
RUN_DIRECT := $(filter $(SIGNOFFS),$(MAKECMDGOALS))

ifneq ($(RUN_DIRECT),)
ifeq ($(RELEASE_RUN)$(RUN_DRY),)
$(error $(RUN_DIRECT) records its verdict in a sign-off run: use make signoff SIGNOFFS="$(RUN_DIRECT)", \
  or make release_base, release_1125, release_1_3, release_1_4, release_1_5 or release_1_6 at the release bars)
endif
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run holds build/release.lock until its last process ends, records its
# commit, and keeps one verdict for each sign-off target under
# build/release/RUN. It passes on exactly these verdicts and an unchanged
# checkout, so that neither another make nor an earlier run can pass it.
# $(call start_run,TARGETS,--release or empty,JOBS) follows a +, so that
# make -n also prints what the run would do.
start_run = $(RUN_GUARD) run $(2) --targets "$(1)" -- $(MAKE) $(3) $(1) $(if $(2),SIGNOFF_FLAGS=$(2))

# The steps of one sign-off target: its sign-off, then its own checks
# whatever the sign-off gave, then the verdict of both
run_begin   = $(RUN_GUARD) begin $@ $(1)
run_result  = $(RUN_GUARD) result $@ $(1) $$?
run_verdict = $(RUN_GUARD) verdict $@

# ----------------------------------------------------------------------------
# Faults on the working build
# ----------------------------------------------------------------------------

# A fault added after the working build's sign-off is tried here, on that
# build, before the release commit. make release does not run these.
faults: faults_base faults_1125 faults_1_3 faults_1_4 faults_1_5 faults_1_6

faults_base: final gds views
faults_1125: grade_final grade_gds grade_views
faults_1_3:  r13_final r13_gds r13_views
faults_1_4:  r14_final r14_gds r14_views
faults_1_5:  r15_final r15_gds r15_views
faults_1_6:  r16_final r16_gds r16_views

faults_base: FAULTS_CONFIG = $(CONFIG)
faults_1125: FAULTS_CONFIG = $(G_CONFIG)
faults_1_3:  FAULTS_CONFIG = $(R13_CONFIG)
faults_1_4:  FAULTS_CONFIG = $(R14_CONFIG)
faults_1_5:  FAULTS_CONFIG = $(R15_CONFIG)
faults_1_6:  FAULTS_CONFIG = $(R16_CONFIG)

faults_base faults_1125 faults_1_3 faults_1_4 faults_1_5 faults_1_6:
	$(SLOT) $(SIGNOFF) run $(FAULTS_CONFIG) -j $(THREADS) --only faults --out build/signoff/$@

# ----------------------------------------------------------------------------
# Test of the machinery
# ----------------------------------------------------------------------------

# Runs make release and make signoff with stub sign-offs and own checks in
# a scratch clone with a build folder of its own
release_machinery_test:
	tests/release/release_machinery.sh
