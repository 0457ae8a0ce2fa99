# Masks of release 2.2 against release 2.1

MASK_WORK = build/eco/marker_guard/masks
MASK_OLD ?= $(SPARE_VT)/6_final.gds
MASK_NEW ?= $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard/6_final.gds
MASK_LIST = FLOW_HOME=$(FLOW_HOME) python3 scripts/mask_list.py

.PHONY: mask-list mask-list-bad mask-list-fixture
mask-list:
	@mkdir -p $(MASK_WORK)
	@$(MASK_LIST) $(MASK_OLD) $(MASK_NEW) > $(MASK_WORK)/mask_list.txt; status=$$?; \
	cat $(MASK_WORK)/mask_list.txt; exit $$status

# Release 2.1 with an SLVT shape over one LVT flop must fail on SLVT and on no other base layer
mask-list-bad:
	@mkdir -p $(MASK_WORK)
	python3 tests/cases/mask_base_changed.py $(MASK_OLD) $(MASK_WORK)/mask_base_changed.gds
	@$(MASK_LIST) $(MASK_OLD) $(MASK_WORK)/mask_base_changed.gds > $(MASK_WORK)/mask_list_bad.txt; status=$$?; \
	grep ' differs \|^mask_list: ' $(MASK_WORK)/mask_list_bad.txt; \
	if [ $$status -eq 0 ]; then echo "mask_list passed a GDS with a changed Vt layer"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qx 'mask_list: FAIL, base layers differ: SLVT drawing 97/0' \
	    $(MASK_WORK)/mask_list_bad.txt; then \
	  echo "mask_list failed, but not on SLVT alone"; exit 1; fi
	@echo "mask_list failed on the SLVT shape, as it must"

# Library cells only, no layout run
mask-list-fixture:
	FLOW_HOME=$(FLOW_HOME) python3 tests/cases/mask_fixture.py $(MASK_WORK)/fixture
