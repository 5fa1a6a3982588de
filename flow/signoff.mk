# Every level from the checkout to GDS, then sign-off and the project's own checks, from the project's root

SIGNOFF_RUNS = $(CURDIR)/build/signoff_runs
SIGNOFF_JOBS ?= 8

# make -n still runs the steps' own make commands to list them, so logs and verdicts are then thrown away.
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_VERDICTS = $(if $(SIGNOFF_DRY_RUN),/dev/null,$(SIGNOFF_RUNS)/verdicts.txt)
signoff_log = $(if $(SIGNOFF_DRY_RUN),/dev/null,$(SIGNOFF_RUNS)/$(1).log)

.PHONY: signoff

# One step: its output goes to a log of its own as well, and its verdict to the list
define signoff_step
	@mkdir -p $(SIGNOFF_RUNS); \
		echo "signoff: $(1)"; \
		{ $(2); } 2>&1 | tee $(call signoff_log,$(1)); \
		status=$${PIPESTATUS[0]}; \
		if [ $$status -eq 0 ]; then verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
		printf '%-24s %s\n' $(1) "$$verdict" | tee -a $(SIGNOFF_VERDICTS)
endef

# Sign-off of one level. Only SIGNOFF PASS counts: OPEN leaves rows of the pending list standing.
define signoff_level
	@echo "signoff: $(1)"
	@signoff run signoff/$(1).toml $(2) --record --out $(SIGNOFF_RUNS)/$(1) -j $(SIGNOFF_JOBS) 2>&1 \
		| tee $(SIGNOFF_RUNS)/$(1).log; \
		last=$$(tail -n 1 $(SIGNOFF_RUNS)/$(1).log); \
		case "$$last" in "SIGNOFF PASS "*) verdict=PASS ;; *) verdict="FAIL ($$last)" ;; esac; \
		printf '%-24s %s\n' $(1) "$$verdict" | tee -a $(SIGNOFF_VERDICTS)
endef

# Every step runs, whatever the one before it gave, so that one run lists all that is open.
signoff:
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(SIGNOFF_VERDICTS)

# Slice to GDS and its hand-off, then the top to GDS and its hand-off
	$(call signoff_step,build-pxa_slice,$(MAKE) --no-print-directory slice-finish && $(MAKE) --no-print-directory slice-handoff)
	$(call signoff_step,build-shortwing_pxa,$(MAKE) --no-print-directory top-finish && $(MAKE) --no-print-directory top-handoff)

# Sign-off, slice first
	$(call signoff_level,pxa_slice)
	$(call signoff_level,shortwing_pxa)

# Own checks on the final databases
	$(call signoff_step,reset-xcheck,$(MAKE) --no-print-directory reset-xcheck)
	$(call signoff_step,slvt-share,$(MAKE) --no-print-directory slvt-share)
	$(call signoff_step,clock-skew,$(MAKE) --no-print-directory clock-skew)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,ir-drop,$(MAKE) --no-print-directory ir-drop)
	$(call signoff_step,idle-power,$(MAKE) --no-print-directory idle-power)
	$(call signoff_step,mbist-netlist,$(MAKE) --no-print-directory mbist-netlist)
	$(call signoff_step,scan,$(MAKE) --no-print-directory scan)
	$(call signoff_step,floorplan-check,$(MAKE) --no-print-directory floorplan-check)

# Each check's own bad input, which it must still reject
	$(call signoff_step,own-check-cases,$(MAKE) --no-print-directory own-check-cases)
	$(call signoff_step,final-check-cases,$(MAKE) --no-print-directory final-check-cases)

# Verdict
	@passed=$$(grep -c ' PASS$$' $(SIGNOFF_VERDICTS)); \
		total=$$(wc -l < $(SIGNOFF_VERDICTS)); \
		echo "signoff: $$passed of $$total steps passed; logs in $(SIGNOFF_RUNS)"; \
		if [ $$passed -ne $$total ]; then echo "signoff: not signed off"; exit 1; fi; \
		echo "signoff: every level and every own check passed"
