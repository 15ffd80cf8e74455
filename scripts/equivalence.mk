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

# RECEIVE HEAD READ EQUIVALENCE
# The registered head read of the receive buffer against the combinational
# read frozen at 2b2b44a, by induction in SymbiYosys on a miter of the two
# buffers (about 6 minutes on one thread). The frozen file is taken from git
# at run time, so the check needs a clone that holds that commit.
RX_HEAD_FROZEN := 2b2b44a
RX_HEAD_OUT := $(DENC_ROOT)/build/rx_head/equiv

# $(1) buffer under proof, $(2) work folder prefix, $(3) tasks
rx_head_prove = ( cd $(RX_HEAD_OUT) && DENC_ROOT=$(DENC_ROOT) RX_HEAD_FROZEN_FILE=$(RX_HEAD_OUT)/frozen/denc_rx_buffer_frozen.sv \
  RX_HEAD_BUFFER=$(1) sby -f --prefix $(2) $(DENC_ROOT)/scripts/equiv_rx_head.sby $(3) )

.PHONY: equiv-rx-head equiv-rx-head-bad equiv-rx-head-frozen
# The copy is renamed into place, so that two targets running side by side
# never read it half written.
equiv-rx-head-frozen:
	mkdir -p $(RX_HEAD_OUT)/frozen
	frozen=$(RX_HEAD_OUT)/frozen/denc_rx_buffer_frozen.sv; \
	git -C $(DENC_ROOT) show $(RX_HEAD_FROZEN):rtl/top/denc_rx_buffer.sv \
	  | sed 's/^module denc_rx_buffer$$/module denc_rx_buffer_frozen/' > $$frozen.$$$$ && \
	grep -q '^module denc_rx_buffer_frozen$$' $$frozen.$$$$ && \
	mv $$frozen.$$$$ $$frozen

equiv-rx-head: equiv-rx-head-frozen
	$(call rx_head_prove,$(DENC_ROOT)/rtl/top/denc_rx_buffer.sv,$(RX_HEAD_OUT)/proof,prove)

# Two bad cases must fail. Without the bypass of an entry written on the
# loading edge, the bounded run reaches a false head_data_equal from reset and
# the induction does not pass. With head_free in the read, the cone check
# stops the run before any proof.
RX_HEAD_BAD_BYPASS := $(RX_HEAD_OUT)/no_bypass
RX_HEAD_BAD_LEAVE := $(RX_HEAD_OUT)/leave_in_read

# $(1) work folder, $(2) patch
rx_head_patch = rm -rf $(1) && mkdir -p $(1)/rtl/top && cp $(DENC_ROOT)/rtl/top/denc_rx_buffer.sv $(1)/rtl/top/ && \
  patch -d $(1) -p1 < $(DENC_ROOT)/tests/cases/$(2)

equiv-rx-head-bad: equiv-rx-head-frozen
	$(call rx_head_patch,$(RX_HEAD_BAD_BYPASS),rx_head_no_bypass.patch)
	! $(call rx_head_prove,$(RX_HEAD_BAD_BYPASS)/rtl/top/denc_rx_buffer.sv,$(RX_HEAD_BAD_BYPASS)/proof,trace prove)
	grep -q 'DONE (FAIL, rc=2)' $(RX_HEAD_BAD_BYPASS)/proof_trace/logfile.txt
	grep -q 'failed assertion equiv_rx_head.head_data_equal ' $(RX_HEAD_BAD_BYPASS)/proof_trace/logfile.txt
	! grep -q 'DONE (PASS' $(RX_HEAD_BAD_BYPASS)/proof_prove/logfile.txt
	@echo "FAIL  receive head read without the write bypass, as it must"
	$(call rx_head_patch,$(RX_HEAD_BAD_LEAVE),rx_head_leave_in_read.patch)
	! $(call rx_head_prove,$(RX_HEAD_BAD_LEAVE)/rtl/top/denc_rx_buffer.sv,$(RX_HEAD_BAD_LEAVE)/proof,prove)
	grep -q 'ERROR: Assertion failed: selection is not empty: w:u_registered.head_read' $(RX_HEAD_BAD_LEAVE)/proof_prove/model/design.log
	@echo "FAIL  receive head read that depends on head_free, as it must"
