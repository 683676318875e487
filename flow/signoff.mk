# -----------------------------------------------------------------------------
# signoff.mk
# Rebuild, own checks, sign-off and views in one run
# -----------------------------------------------------------------------------

SIGNOFF_OUT        ?= build/signoff/feu
SP_SIGNOFF_OUT     ?= $(SP_SIGNOFF_DIR)
SIGNOFF_JOBS       ?= 4
SIGNOFF_ARGS       ?=
SIGNOFF_ONLY       ?=
SIGNOFF_PENDING    ?= signoff/pending
SIGNOFF_STEPS      ?= build/make-signoff

# Each own check stands in signoff/pending under its target's name without
# check- and with underscores (check-clock-report as clock_report), with sp_
# in front for the tape-out base (sp_clock_report).
check_key    = $(subst -,_,$(patsubst check-%,%,$(1)))
RELEASE_KEYS = $(foreach check,$(OWN_CHECKS),$(call check_key,$(check))) signoff
SP_KEYS      = $(foreach check,$(OWN_CHECKS) $(SP_CHECKS),sp_$(call check_key,$(check))) sp_mutants sp_equiv sp_signoff sp_views
SIGNOFF_KEYS = all $(RELEASE_KEYS) $(SP_KEYS)

# Group and keys of each configuration of CONFIGS. The summary judges the
# rebuild and the keys of the configurations that ran.
group_feu      := signoff-release
group_feu_sp   := signoff-sp
keys_feu        = $(RELEASE_KEYS)
keys_feu_sp     = $(SP_KEYS)
SIGNOFF_GROUPS  = $(foreach config,$(CONFIGS),$(group_$(config)))
RUN_KEYS        = all $(foreach config,$(CONFIGS),$(keys_$(config)))
LEFT_OUT_KEYS   = $(filter-out $(RUN_KEYS),$(SIGNOFF_KEYS))

# A whole sign-off of this block with 4 jobs peaked at 20.7 GB, summed over
# its processes (r14), and r13 lost one to the kernel with three and a views
# run on 47 GB. Sign-offs and views runs therefore each take one of
# SIGNOFF_AT_ONCE slots, by default as many as the memory holds with 4 GB to
# spare.
SIGNOFF_PEAK_GB  ?= 21
SIGNOFF_AT_ONCE  ?= $(shell awk '/^MemTotal/ { slots = int(($$2 / 1048576 - 4) / $(SIGNOFF_PEAK_GB)); \
                        print (slots < 1 ? 1 : slots) }' /proc/meminfo)
in_slot      = python3 scripts/run_slot.py --slots $(SIGNOFF_AT_ONCE) --folder $(SIGNOFF_STEPS)/slots --name $(1) --

# Runs one step into its log and keeps its exit status beside it, so that
# every step runs whatever failed before. Arguments: key, command.
signoff_step = rm -f $(SIGNOFF_STEPS)/$(1).log $(SIGNOFF_STEPS)/$(1).status; \
               echo "make signoff: $(1)"; \
               $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
               echo $$? > $(SIGNOFF_STEPS)/$(1).status

# Records a step that was not run as failed. Arguments: key, reason.
signoff_skip = echo "make signoff: $(1) not run, $(2)"; \
               echo "$(1): FAIL not run, $(2)" > $(SIGNOFF_STEPS)/$(1).log; \
               echo 1 > $(SIGNOFF_STEPS)/$(1).status

step_passed  = [ "$$(cat $(SIGNOFF_STEPS)/$(1).status 2>/dev/null)" = 0 ]

# Arguments: configuration, folder of the run.
signoff_command = $(call in_slot,$(notdir $(2))) signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) \
                  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Release 1.0
# -----------------------------------------------------------------------------

# The sign-off of a layout that failed to rebuild would judge the last one,
# so it is not run then, and its step fails.
.PHONY: signoff-release
signoff-release:
	@mkdir -p $(SIGNOFF_STEPS)
	@$(foreach check,$(OWN_CHECKS),$(call signoff_step,$(call check_key,$(check)),$(MAKE) --no-print-directory $(check));)
	@if $(call step_passed,all); then \
	    $(call signoff_step,signoff,$(call signoff_command,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT))); \
	else \
	    $(call signoff_skip,signoff,the rebuild failed); \
	fi

# -----------------------------------------------------------------------------
# Release 1.4, the tape-out base
# -----------------------------------------------------------------------------

.PHONY: signoff-sp
signoff-sp:
	@mkdir -p $(SIGNOFF_STEPS)
	@if $(call step_passed,all); then \
	    $(call signoff_step,sp_signoff,$(call signoff_command,$(SP_SIGNOFF_CONFIG),$(SP_SIGNOFF_OUT))); \
	else \
	    $(call signoff_skip,sp_signoff,the rebuild failed); \
	fi
	@$(foreach check,$(OWN_CHECKS) $(SP_CHECKS),$(call signoff_step,sp_$(call check_key,$(check)),$(MAKE) --no-print-directory sp-$(check));)
	@$(call signoff_step,sp_mutants,$(MAKE) --no-print-directory check-eco-mutants)
	@$(call signoff_step,sp_equiv,$(MAKE) --no-print-directory sp-equiv)
	@$(call signoff_step,sp_views,$(call in_slot,views-1.4) $(MAKE) --no-print-directory views-1.4 SP_SIGNOFF_DIR=$(SP_SIGNOFF_OUT))

# -----------------------------------------------------------------------------
# Every configuration
# -----------------------------------------------------------------------------

# The rebuild (make all, of the configurations in CONFIGS) comes first, and
# the groups then run side by side, each sign-off in its own folder and
# slot. Where the rebuild failed, a group would rebuild a layout again under
# another group's checks, so the groups run one after the other.
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_STEPS)/*.log $(SIGNOFF_STEPS)/*.status
	@$(call signoff_step,all,$(MAKE) --no-print-directory all)
	@if $(call step_passed,all); then \
	    $(foreach group,$(SIGNOFF_GROUPS),$(MAKE) --no-print-directory $(group) &) \
	    wait; \
	else \
	    $(foreach group,$(SIGNOFF_GROUPS),$(MAKE) --no-print-directory $(group);) \
	fi
	@python3 scripts/signoff_summary.py --steps $(SIGNOFF_STEPS) --pending $(SIGNOFF_PENDING) \
	    --keys $(RUN_KEYS) --signoff-keys signoff sp_signoff $(if $(SIGNOFF_ONLY),--partial) \
	    $(if $(LEFT_OUT_KEYS),--left-out $(LEFT_OUT_KEYS)) \
	    > $(SIGNOFF_STEPS)/summary.txt; \
	    status=$$?; cat $(SIGNOFF_STEPS)/summary.txt; exit $$status
