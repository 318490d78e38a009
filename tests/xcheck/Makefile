ROOT := $(abspath ../..)
NETLIST ?= $(ROOT)/build/flow/synth/resampler.v
OUT ?= $(ROOT)/build/xcheck
WORK ?= $(OUT)/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
BROKEN_NETLIST ?= $(ROOT)/build/flow/synth/resampler.v
BROKEN_FLOP ?= stage_valid[0]_reg

XCHECK = python3 xcheck.py

.PHONY: all check broken

all: check broken

check:
	$(XCHECK) --netlist $(NETLIST) --work $(WORK)

# the same run with the reset of the MAC array's first valid flag removed must fail
# The flop is named by its instance alone, as it stands in the mac_array module of the netlist.
broken:
	mkdir -p $(OUT)
	$(XCHECK) --netlist $(BROKEN_NETLIST) --work $(OUT)/broken --drop-reset '$(BROKEN_FLOP)' > $(OUT)/broken.log || true
	cat $(OUT)/broken.log
	grep -q "XCHECK FAIL" $(OUT)/broken.log
