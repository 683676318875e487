# -----------------------------------------------------------------------------
# signoff.mk
# Rebuild, own checks, sign-off and views in one run
# -----------------------------------------------------------------------------

SIGNOFF_OUT     ?= build/signoff/feu
SIGNOFF_JOBS    ?= 4
SIGNOFF_ARGS    ?=
SIGNOFF_ONLY    ?=
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_STEPS   ?= build/make-signoff

# Each own check stands in signoff/pending under its target's name without
# check- and with underscores (check-clock-report as clock_report).
check_key    = $(subst -,_,$(patsubst check-%,%,$(1)))
SIGNOFF_KEYS = all $(foreach check,$(OWN_CHECKS),$(call check_key,$(check))) signoff views

# Runs one step into its log and keeps its exit status beside it, so that
# every step runs whatever failed before. Arguments: key, command.
signoff_step = rm -f $(SIGNOFF_STEPS)/$(1).log $(SIGNOFF_STEPS)/$(1).status; \
               echo "make signoff: $(1)"; \
               $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
               echo $$? > $(SIGNOFF_STEPS)/$(1).status

SIGNOFF_COMMAND = signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
                  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS)

# The sign-off of a layout that failed to rebuild would judge the last one,
# so it is not run then, and its step fails.
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_STEPS)/*.log $(SIGNOFF_STEPS)/*.status
	@$(call signoff_step,all,$(MAKE) --no-print-directory all)
	@$(foreach check,$(OWN_CHECKS),$(call signoff_step,$(call check_key,$(check)),$(MAKE) --no-print-directory $(check));)
	@if [ "$$(cat $(SIGNOFF_STEPS)/all.status)" = 0 ]; then \
	    $(call signoff_step,signoff,$(SIGNOFF_COMMAND)); \
	else \
	    echo "make signoff: signoff not run, the rebuild failed"; \
	fi
	@$(call signoff_step,views,$(MAKE) --no-print-directory views)
	@python3 scripts/signoff_summary.py --steps $(SIGNOFF_STEPS) --pending $(SIGNOFF_PENDING) \
	    --keys $(SIGNOFF_KEYS) $(if $(SIGNOFF_ONLY),--partial) > $(SIGNOFF_STEPS)/summary.txt; \
	    status=$$?; cat $(SIGNOFF_STEPS)/summary.txt; exit $$status
