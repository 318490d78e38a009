ROOT := $(abspath ../..)
ODB ?= $(ROOT)/build/flow/final/resampler.odb
CHAINS ?= $(ROOT)/build/flow/cts/scan_chains.txt
WORK ?= $(ROOT)/build/scan/shift
BROKEN_CHAIN ?= 3

SHIFT = python3 scan_shift.py --odb $(ODB) --chains $(CHAINS)

.PHONY: all shift broken

all: shift broken

shift:
	$(SHIFT) --work $(WORK)

# the same run with one scan input moved must fail in that chain alone
broken:
	mkdir -p $(WORK)
	$(SHIFT) --work $(WORK)/broken --break-chain $(BROKEN_CHAIN) > $(WORK)/broken.log || true
	cat $(WORK)/broken.log
	grep -q "SCAN SHIFT FAIL 1 chains" $(WORK)/broken.log
