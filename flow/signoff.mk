# Signoff runs and own checks of the revisions, a target for each, started by the signoff
# targets of the top-level Makefile. Include from it.

SIGNOFF_REVISIONS := ssa ssa_960 ssa_960_m1
SIGNOFF_STATE := $(SIGNOFF_OUT)/state

# thread budget
# Two jobs run at a time. A layout job takes at most 8 threads and 17.6 GB (the detailed
# router), a signoff run 7 cores and about 13 GB, and the own checks are held to 7 cores, so
# two jobs never need more than 15 cores or about 31 GB (the m1 signoff run, below, takes 14
# cores alone). Two layout jobs never meet, since each revision starts from the final
# database of the one before.
SIGNOFF_MAKE_JOBS := 2
SIGNOFF_CORES := 7
# The m1 signoff run waits for the 960 MHz signoff run, and its own checks wait for it, so it
# runs alone and takes 14 cores: its window DRC and mutants share its worker pool, which 7
# cores kept busy for 55 min in B14.
signoff_cores_ssa_960_m1 := 14

# The clock-tree check starts three sessions of 4 threads at once.
OWN_CHECK_CORES := 8-14

# revisions
signoff-run-ssa signoff-checks-ssa: final views
signoff-run-ssa_960 signoff-checks-ssa_960: revision-960
signoff-run-ssa_960_m1 signoff-checks-ssa_960_m1: revision-m1

own_checks_ssa := own-checks
own_checks_ssa_960 := own-checks-960
own_checks_ssa_960_m1 := own-checks-m1

revision_label_ssa := 928 MHz revision (build/ssa)
revision_label_ssa_960 := 960 MHz revision (build/ssa960)
revision_label_ssa_960_m1 := 960 MHz m1 revision (build/m1)

.PHONY: $(SIGNOFF_REVISIONS:%=signoff-run-%) $(SIGNOFF_REVISIONS:%=signoff-checks-%)

# parts
# Each part writes pass or fail for its revision and ends without error, so that an order
# below never keeps a part from running.
$(SIGNOFF_REVISIONS:%=signoff-run-%): signoff-run-%:
	@mkdir -p $(SIGNOFF_STATE)
	@status=pass; \
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(or $(signoff_cores_$*),$(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) || status=fail; \
	echo $$status > $(SIGNOFF_STATE)/$*.signoff

# Own checks remake their prerequisites through make, and each pass rewrites the stamps of
# build/ssa on the way, so the own checks of one revision run at a time.
$(SIGNOFF_REVISIONS:%=signoff-checks-%): signoff-checks-%:
	@mkdir -p $(SIGNOFF_STATE)
	@status=pass; \
	flock $(SIGNOFF_STATE)/own_checks.lock taskset -c $(OWN_CHECK_CORES) \
	  $(MAKE) --no-print-directory $(own_checks_$*) || status=fail; \
	echo $$status > $(SIGNOFF_STATE)/$*.checks

# order in the sign-off of all three revisions
# make gives a free slot to the job that has waited longest, even between two stages of a
# build, so each part is made ready only once a slot is free for it. The 928 MHz signoff run
# and own checks, then the 960 MHz own checks and signoff run, go one after the other beside
# the later builds, and the m1 parts follow the m1 build. The 960 MHz own checks come first,
# so that they are done before the m1 ones start.
ifeq ($(SIGNOFF_CHAINS),1)
signoff-checks-ssa: | signoff-run-ssa
signoff-checks-ssa_960: | signoff-checks-ssa
signoff-run-ssa_960: | signoff-checks-ssa_960
signoff-run-ssa_960_m1: | signoff-run-ssa_960
signoff-checks-ssa_960_m1: | signoff-run-ssa_960_m1 signoff-checks-ssa_960
endif

# parts of the given revisions with their builds, then the state of each
# $(1) lists the revisions. $(2) lists builds to take ahead of the parts, latest revision
# first, so that a free slot goes to the next build before the views of an earlier revision.
# $(3) holds settings for the make that runs them.
define signoff_revisions
	@mkdir -p $(SIGNOFF_STATE)
	@rm -f $(foreach revision,$(1),$(SIGNOFF_STATE)/$(revision).signoff $(SIGNOFF_STATE)/$(revision).checks)
	+@$(MAKE) --no-print-directory -k -j$(SIGNOFF_MAKE_JOBS) $(3) $(2) \
	  $(foreach revision,$(1),signoff-run-$(revision) signoff-checks-$(revision)) || true
	@report() { \
	  signoff=$$(cat $(SIGNOFF_STATE)/$$1.signoff 2>/dev/null || echo "not run"); \
	  checks=$$(cat $(SIGNOFF_STATE)/$$1.checks 2>/dev/null || echo "not run"); \
	  if [ "$$signoff $$checks" = "pass pass" ]; then echo "$$2: signoff and own checks pass"; return 0; fi; \
	  echo "$$2: signoff $$signoff, own checks $$checks"; return 1; \
	}; \
	status=0; \
	$(foreach revision,$(1),report $(revision) "$(revision_label_$(revision))" || status=1;) \
	exit $$status
endef
