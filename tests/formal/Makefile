ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/formal

.PHONY: all check mutants bmc

all: check mutants

# the unbounded proof of the own-copy assertions, and the cover statements
check:
	python3 run.py prove --work $(OUT) --timeout 1800
	python3 run.py cover --work $(OUT) --depth 60

# each known defect put back must fail the proof
mutants:
	python3 run.py mutant reset_drops_request --work $(OUT) --timeout 1800
	python3 run.py mutant raise_before_ack_falls --work $(OUT) --timeout 1800

# the bounded check alone, to 40 steps
bmc:
	python3 run.py bmc --work $(OUT) --depth 40
