# Sign-off runs and the CI sequence

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/tpf.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-bench ci-early signoff lock-check

lock-check:
	$(SIGNOFF) lock

# bench, lock and design on the RTL
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench

# constraints and taps on the placed design
ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/tpf/3_place.def --out $(SIGNOFF_OUT)/ci-early

ci: ci-bench place ci-early check-floorplan

# the whole sign-off, outside CI
signoff: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
