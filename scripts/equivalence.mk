# TRANSMIT SELECT EQUIVALENCE
# The select paired by band against the one-hot AND-OR frozen at 844607e,
# alone, inside the arbiter and in the whole top (about 5 minutes on one
# thread). The frozen file is taken from git at run time, so the check needs
# a clone that holds that commit.
EQUIV_FROZEN := 844607e
EQUIV_OUT := $(DENC_ROOT)/build/equiv/tx_select
EQUIV_SELECT := $(DENC_ROOT)/rtl/top/denc_tx_pair.sv $(DENC_ROOT)/rtl/top/denc_tx_select.sv

EQUIV_LEVELS := denc_tx_select denc_tx_arbiter denc

# $(1) paired select files, $(2) levels, $(3) log
equiv_prove = ( cd $(EQUIV_OUT) && DENC_ROOT=$(DENC_ROOT) EQUIV_GOLD_SELECT=$(EQUIV_OUT)/frozen/denc_tx_select.sv \
  EQUIV_GATE_SELECT="$(1)" EQUIV_LEVELS="$(2)" yosys -q -l $(3) -c $(DENC_ROOT)/scripts/equiv_tx_select.tcl )

.PHONY: equiv-tx-select equiv-tx-select-bad equiv-tx-select-frozen
equiv-tx-select-frozen:
	mkdir -p $(EQUIV_OUT)/frozen
	git -C $(DENC_ROOT) show $(EQUIV_FROZEN):rtl/top/denc_tx_select.sv > $(EQUIV_OUT)/frozen/denc_tx_select.sv

equiv-tx-select: equiv-tx-select-frozen
	$(call equiv_prove,$(EQUIV_SELECT),$(EQUIV_LEVELS),$(EQUIV_OUT)/equiv.log)

# The proof must fail at every level on a select whose south pair takes the
# grant of u_slice3 in place of that of u_slice1.
EQUIV_BAD := $(EQUIV_OUT)/grant_swapped

equiv-tx-select-bad: equiv-tx-select-frozen
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)/rtl/top
	cp $(EQUIV_SELECT) $(EQUIV_BAD)/rtl/top/
	patch -d $(EQUIV_BAD) -p1 < $(DENC_ROOT)/tests/cases/tx_select_grant_swapped.patch
	for level in $(EQUIV_LEVELS); do \
	  ! $(call equiv_prove,$(EQUIV_BAD)/rtl/top/denc_tx_pair.sv $(EQUIV_BAD)/rtl/top/denc_tx_select.sv,$$level,$(EQUIV_BAD)/$$level.log) || exit 1; \
	  grep -q '^ERROR: Found [1-9][0-9]* unproven \$$equiv cells' $(EQUIV_BAD)/$$level.log || exit 1; \
	  echo "FAIL  equivalence $$level, as it must"; \
	done
