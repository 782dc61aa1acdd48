# where the static drop arises: each rail's worst macro split by layer along its path to
# the bumps, and maps of both rails, from a sign-off run's ir folder
#   make drop-report BLOCK_MHZ=1500 DROP_IR=.../ir

DROP_IR ?= $(BUILD)/signoff/$(TOP)/ir
DROP_DEF ?= $(CHECKS_DEF)
DROP_BUMPS ?= signoff/$(TOP).bumps.toml
DROP_OUT ?= $(BUILD)/drop
DROP_TITLE ?= $(TOP): static drop at SS

.PHONY: drop-report

drop-report:
	@$(call CHECKS_NEED,drop report,$(DROP_DEF))
	@mkdir -p $(DROP_OUT)
	@failed=0; for net in VDD VSS; do \
	  python3 scripts/drop_split.py --ir $(DROP_IR) --net $$net --def $(DROP_DEF) --platform $(CHECKS_PLATFORM) \
	    --bumps $(DROP_BUMPS) > $(DROP_OUT)/$${net}_split.rpt || failed=1; \
	  cat $(DROP_OUT)/$${net}_split.rpt; \
	done; \
	python3 scripts/drop_map.py --ir $(DROP_IR) --bumps $(DROP_BUMPS) --def $(DROP_DEF) --lef-dir $(CHECKS_PLATFORM)/lef \
	  --title "$(DROP_TITLE)" --out $(DROP_OUT)/drop_map.png || failed=1; \
	exit $$failed
