ROOT := $(abspath ../..)
NETLIST ?= $(ROOT)/build/flow/synth/resampler.v
OUT ?= $(ROOT)/build/xcheck
WORK ?= $(OUT)/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
BROKEN_NETLIST ?= $(ROOT)/build/flow/synth/resampler.v
BROKEN_FLOP ?= stage_valid[0]_reg

# The requirement's four-state check starts every flop unknown (check-unknown). The snapshot handshake's request,
# acknowledge and their synchronisers have no reset, so from an unknown start they stay unknown, and hreadyout and
# hresp are unknown from the first counter read: that run fails, a listed miss. The run of target check starts those
# six flops at random known values once both resets are low, and so shows only that nothing else stays unknown.
START_KNOWN ?= snapshot_request_reg u_ahb.u_ack_sync.stage_meta_reg u_ahb.ack_seen_reg \
  u_counters.u_request_sync.stage_meta_reg u_counters.request_seen_reg snapshot_ack_reg

XCHECK = python3 xcheck.py --start-known $(START_KNOWN)

.PHONY: all check check-unknown broken

all: check broken

check:
	$(XCHECK) --netlist $(NETLIST) --work $(WORK)

check-unknown:
	python3 xcheck.py --netlist $(NETLIST) --work $(WORK)-unknown

# the same run with the reset of the MAC array's first valid flag removed must fail
# The flop is named by its instance alone, as it stands in the mac_array module of the netlist.
broken:
	mkdir -p $(OUT)
	$(XCHECK) --netlist $(BROKEN_NETLIST) --work $(OUT)/broken --drop-reset '$(BROKEN_FLOP)' > $(OUT)/broken.log || true
	cat $(OUT)/broken.log
	grep -q "XCHECK FAIL" $(OUT)/broken.log
