BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
TIMEOUT := 300

# Each variant turns one fix off or drops one assumption, and must fail
# with the named message.
PROTOCOL_VARIANTS := epoch_at_issue quiet_unbounded limit_below_packet
PIPELINE_VARIANTS := no_beat_bypass no_record_qualified no_free_after_read \
                     no_claim_while_stalled no_msn_wait

epoch_at_issue_EDIT := -e 's/^\(  EPOCH_AT_ACCEPT:\) true;/\1 false;/' \
                       -e 's/^\(  STOMPS:\) 1;/\1 0;/' -e 's/^\(  RESETS:\) 1;/\1 0;/'
epoch_at_issue_EXPECT := packet of a request after its NAK
quiet_unbounded_EDIT := -e 's/^\(  QUIET_UNTIL_DRAINED:\) true;/\1 false;/'
quiet_unbounded_EXPECT := line of an outstanding read discarded
limit_below_packet_EDIT := -e 's/^\(  TAG_LIMIT:\) 2;/\1 1;/' -e 's/^\(  RESETS:\) 1;/\1 0;/'
limit_below_packet_EXPECT := deadlock

no_beat_bypass_EDIT := -e 's/^\(  BEAT_BYPASS:\) true;/\1 false;/'
no_beat_bypass_EXPECT := line captured in stage 1 is not the line read
no_record_qualified_EDIT := -e 's/^\(  RECORD_QUALIFIED:\) true;/\1 false;/'
no_record_qualified_EXPECT := tag table row read is not the head's own
no_free_after_read_EDIT := -e 's/^\(  FREE_AFTER_READ:\) true;/\1 false;/'
no_free_after_read_EXPECT := write of out-of-range value into read_beat
no_claim_while_stalled_EDIT := -e 's/^\(  CLAIM_WHILE_STALLED:\) true;/\1 false;/'
no_claim_while_stalled_EXPECT := line captured in stage 1 is not the line read
no_msn_wait_EDIT := -e 's/^\(  MSN_WAIT:\) true;/\1 false;/'
no_msn_wait_EXPECT := MSN read before the previous packet's write-back

# The run without a reset checks deadlock before any reset, which the reset
# rule would otherwise hide.
tag_protocol_no_reset_EDIT := -e 's/^\(  RESETS:\) 1;/\1 0;/'

PASS_RUNS := tag_protocol tag_protocol_no_reset release_pipeline
FAIL_RUNS := $(PROTOCOL_VARIANTS) $(PIPELINE_VARIANTS)

.PHONY: all clean
.SECONDARY:
all: $(PASS_RUNS:%=$(BUILD)/%.pass) $(FAIL_RUNS:%=$(BUILD)/%.fail)

# SOURCES
$(BUILD)/tag_protocol.m: tag_protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/release_pipeline.m: release_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/tag_protocol_no_reset.m $(PROTOCOL_VARIANTS:%=$(BUILD)/%.m): $(BUILD)/%.m: tag_protocol.m | $(BUILD)
	sed $($*_EDIT) $< > $@
	! cmp -s $< $@

$(PIPELINE_VARIANTS:%=$(BUILD)/%.m): $(BUILD)/%.m: release_pipeline.m | $(BUILD)
	sed $($*_EDIT) $< > $@
	! cmp -s $< $@

# VERIFIERS
# The tag model ends each run in a quiet state, so only a state with no
# enabled rule is a deadlock. The pipeline model always has a next cycle
# and states its progress as a liveness property.
$(BUILD)/tag_protocol.c $(BUILD)/tag_protocol_no_reset.c $(PROTOCOL_VARIANTS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(BUILD)/release_pipeline.c $(PIPELINE_VARIANTS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$*.log | tee $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -F -q "$($*_EXPECT)" $(BUILD)/$*.log
	grep -F "$($*_EXPECT)" $(BUILD)/$*.log | head -1 > $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
