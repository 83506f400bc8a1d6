BUILD ?= ../../build/cases
CC ?= cc
CFLAGS = -std=c99 -O2 -Wall -Wextra
MODEL = ../../model

CASES = workload random1 random2 rates_serial rates_short rates_blocks idle_tail stall_words block_change pending_stall \
	counters overrun resets empty_long ctrl_order byteless reset_sweep reset_order empty_burst \
	letters_then_random ones_16k_then_random ones_64k_then_random dna_then_random straddle_then_random \
	float32_then_random rgb_then_random alternating_then_random utf16_then_random \
	tlast_empty tlast_on_data tlast_empty_short tlast_empty_lanes2 tlast_absorbed \
	tlast_empty_sparse tlast_empty_uniform tlast_late_long config_reset_order
HEX = $(addsuffix .hex,$(CASES))

.PHONY: all clean

all: $(HEX)

$(BUILD)/gen_cases: gen_cases.c $(MODEL)/ace_model.c $(MODEL)/ace_model.h | $(BUILD)
	$(CC) $(CFLAGS) -I$(MODEL) -o $@ gen_cases.c $(MODEL)/ace_model.c

$(HEX) &: $(BUILD)/gen_cases
	$(BUILD)/gen_cases

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(HEX) $(BUILD)/gen_cases
