CC ?= cc
CFLAGS ?= -std=c99 -O2 -Wall -Wextra
LDLIBS = -lm
BUILD ?= ../build/model
CASES ?= ../tests/cases
CASE_NAMES := workload markers short fft_full fft_nyquist fft_random

LIBRARY := $(BUILD)/varde_dpc_model.o $(BUILD)/dpc_cases.o
PROGRAMS := $(addprefix $(BUILD)/,dpc_case dpc_gen dpc_accuracy test_model)

.PHONY: all test cases accuracy clean
.DELETE_ON_ERROR:

all: test

test: $(BUILD)/test_model
	$(BUILD)/test_model

# the generator writes the inputs and tables, the model the expected outputs
cases: $(BUILD)/dpc_gen $(BUILD)/dpc_case
	$(BUILD)/dpc_gen $(CASES)
	for name in $(CASE_NAMES); do $(BUILD)/dpc_case $(CASES) $$name || exit 1; done

accuracy: $(BUILD)/dpc_accuracy
	$(BUILD)/dpc_accuracy $(CASES) workload

$(BUILD)/%.o: %.c varde_dpc_model.h dpc_cases.h | $(BUILD)
	$(CC) $(CFLAGS) -c -o $@ $<

$(PROGRAMS): $(BUILD)/%: $(BUILD)/%.o $(LIBRARY)
	$(CC) $(CFLAGS) -o $@ $^ $(LDLIBS)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
