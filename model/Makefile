BUILD ?= $(abspath ../build/model)

# commit and flip protocol
commit_base_SET :=
commit_base_EXPECT := pass
commit_drain3_SET := FLIP_DRAIN_CYCLES=3
commit_drain3_EXPECT := pass
commit_drain2_SET := FLIP_DRAIN_CYCLES=2
commit_drain2_EXPECT := lookup read and merge on one macro in one cycle
commit_read4_drain3_SET := LOOKUP_READ_EDGE=4 FLIP_DRAIN_CYCLES=3
commit_read4_drain3_EXPECT := lookup read and merge on one macro in one cycle
commit_read4_SET := LOOKUP_READ_EDGE=4
commit_read4_EXPECT := pass
commit_lane4_drain0_SET := LANE_EDGES=4 FLIP_DRAIN_CYCLES=0
commit_lane4_drain0_EXPECT := pass
commit_replay_credits_SET := WITHOUT=1
commit_replay_credits_EXPECT := active copy holds the committed batches
commit_parser_wait_SET := WITHOUT=2
commit_parser_wait_EXPECT := replay merge after a merge of the next batch
commit_diverged_SET := WITHOUT=3
commit_diverged_EXPECT := active copy holds the committed batches
commit_flip_edge_SET := WITHOUT=4
commit_flip_edge_EXPECT := lookup reads a table other than the committed one

# slice merge pipeline, variants without upsets to keep the traces short
merge_base_SET :=
merge_base_EXPECT := pass
merge_depth4_SET := CMD_QUEUE_DEPTH=4 UPSETS=0
merge_depth4_EXPECT := pass
merge_forwarding_SET := WITHOUT=1 UPSETS=0
merge_forwarding_EXPECT := back-to-back merge of one word not forwarded
merge_read_spacing_SET := WITHOUT=2 UPSETS=0
merge_read_spacing_EXPECT := two accesses to one bank in one cycle|two writes of one bank in one cycle
merge_hold_no_read_SET := WITHOUT=3 UPSETS=0
merge_hold_no_read_EXPECT := two accesses to one bank in one cycle|two writes of one bank in one cycle
merge_history0_SET := WITHOUT=4 UPSETS=0
merge_history0_EXPECT := stored word equals the operations in order
merge_history1_SET := WITHOUT=5 UPSETS=0
merge_history1_EXPECT := stored word equals the operations in order
merge_history2_SET := WITHOUT=6 UPSETS=0
merge_history2_EXPECT := stored word equals the operations in order
merge_history3_SET := WITHOUT=7 UPSETS=0
merge_history3_EXPECT := stored word equals the operations in order
merge_history4_SET := WITHOUT=8 UPSETS=0
merge_history4_EXPECT := stored word equals the operations in order
merge_poison_SET := WITHOUT=9
merge_poison_EXPECT := poisoned word written back clean
merge_deferral_SET := WITHOUT=10 UPSETS=0
merge_deferral_EXPECT := two accesses to one bank in one cycle

COMMIT_CHECKS := commit_base commit_drain3 commit_drain2 \
	commit_read4_drain3 commit_read4 commit_lane4_drain0 commit_replay_credits \
	commit_parser_wait commit_diverged commit_flip_edge
MERGE_CHECKS := merge_base merge_depth4 merge_forwarding merge_read_spacing merge_hold_no_read \
	merge_history0 merge_history1 merge_history2 merge_history3 merge_history4 merge_poison \
	merge_deferral

.PHONY: all commit merge clean $(COMMIT_CHECKS) $(MERGE_CHECKS)
all: commit merge
commit: $(COMMIT_CHECKS)
merge: $(MERGE_CHECKS)
$(COMMIT_CHECKS) $(MERGE_CHECKS): %: $(BUILD)/%.ok

$(COMMIT_CHECKS:%=$(BUILD)/%.ok): $(BUILD)/%.ok: commit.m check.sh Makefile
	@rm -f $@
	@./check.sh $* commit.m $(BUILD) "$($*_EXPECT)" $($*_SET)

$(MERGE_CHECKS:%=$(BUILD)/%.ok): $(BUILD)/%.ok: merge.m check.sh Makefile
	@rm -f $@
	@./check.sh $* merge.m $(BUILD) "$($*_EXPECT)" $($*_SET)

clean:
	rm -rf $(BUILD)
