# Mutants of the folded lines and the read engine

# Show that the bench catches each mutation of the lines that release 2.0 took from releases 1.1 and 1.3, and of
# its own queue and ID lines
# The sign-off command's own draw of mutants may miss these lines, so each mutation in tests/cases is applied to a
# copy of the RTL and bench, and the command's bench check runs the one run that must catch it. A mutant is caught
# only when that run fails first with its expected message, and where a step is given, in that round of its case,
# the last one whose stop of tun_out the run printed before the failure. The first failure is the first BENCH FAIL
# line or the simulator's error line, which an assertion of the RTL prints when it stops the run.
FOLD_MUTANT_BUILD := build/mutants
FOLD_MUTANTS := own_evict_stuck_low own_evict_index_at_tail own_evict_wake_replace_dropped own_evict_full_weakened \
  metal_revision_wrong head_hold_removed pop_append_dropped pop_evict_kept base_revision_wrong
FOLD_MUTANT_TARGETS := $(addprefix fold_mutant_,$(FOLD_MUTANTS))

FOLD_OUTSTANDING_RUN := +test=pm_counterexamples +part=outstanding
FOLD_POP_RUN := +test=pm_counterexamples +part=pop_evict
FOLD_RUN_own_evict_stuck_low := $(FOLD_OUTSTANDING_RUN)
FOLD_RUN_own_evict_index_at_tail := $(FOLD_OUTSTANDING_RUN)
FOLD_RUN_own_evict_wake_replace_dropped := $(FOLD_OUTSTANDING_RUN)
FOLD_RUN_own_evict_full_weakened := $(FOLD_OUTSTANDING_RUN)
FOLD_RUN_metal_revision_wrong := +test=apb
FOLD_RUN_head_hold_removed := +test=pm_counterexamples +part=head
FOLD_RUN_pop_append_dropped := $(FOLD_POP_RUN)
FOLD_RUN_pop_evict_kept := $(FOLD_POP_RUN)
FOLD_RUN_base_revision_wrong := +test=apb

FOLD_EXPECTED_own_evict_stuck_low := Outstanding: no wake request after the release carries the latest number [0-9]+, the one that the engine waits for
FOLD_EXPECTED_own_evict_index_at_tail := Outstanding: round 3 sent .* after the release, expected .* first, with .* lost
FOLD_EXPECTED_own_evict_wake_replace_dropped := far end: wake request carries request number [0-9]+, expected [0-9]+
FOLD_EXPECTED_own_evict_full_weakened := far end: wake request carries request number [0-9]+, expected [0-9]+
FOLD_EXPECTED_metal_revision_wrong := apb: register 000 reads 504d1002, expected 504d0002
FOLD_EXPECTED_head_hold_removed := Head: wake request [0-9]+, the target resend, never left tun_out, and [0-9]+, the number that it replaced at the queue head, did
FOLD_EXPECTED_pop_append_dropped := Pop evict: round 2: the wake request carries number [0-9]+, not [0-9]+, so the one that the report of L0 queued was lost
FOLD_EXPECTED_pop_evict_kept := far end: wake request carries request number [0-9]+, expected [0-9]+
FOLD_EXPECTED_base_revision_wrong := apb: register 000 reads 504d0001, expected 504d0002

FOLD_STEP_own_evict_stuck_low := Outstanding: round 3,
FOLD_STEP_own_evict_index_at_tail := Outstanding: round 3,
FOLD_STEP_own_evict_wake_replace_dropped := Outstanding: round 2,
FOLD_STEP_own_evict_full_weakened := Outstanding: round 1,
FOLD_STEP_pop_append_dropped := Pop evict: round 2,
FOLD_STEP_pop_evict_kept := Pop evict: round 2,

# Show that the bench catches the mutation of the read engine's count of written beats, in CI
# A count that drifts holds a read back only where it passes zero, so the run's drains of full stores at six phases
# from a core reset meet it, and tun_out takes no beat on one edge of a drain.
READ_MUTANTS := second_write_inverted
READ_MUTANT_TARGETS := $(addprefix fold_mutant_read_,$(READ_MUTANTS))
FOLD_RUN_read_second_write_inverted := +test=resets
FOLD_EXPECTED_read_second_write_inverted := Drain phase [0-9] (H2T: tun_out|T2H: host_out) took no beat on edge [0-9]+, [0-9]+ edges into the drain

# Show the reset, class and LTR grant cases failing on bad inputs, outside CI
# The class and LTR grant inputs put back the class decode and the quiet flags that release 2.0 mended.
FOLD_BAD_INPUTS := bad_fc_valid_kept bad_core_refusal_gone bad_cut_edge_two bad_apb_bound_four \
  bad_type_01111_non_posted bad_type_11011_posted bad_quiet_message_dropped
FOLD_BAD_TARGETS := $(addprefix fold_mutant_,$(FOLD_BAD_INPUTS))
FOLD_RUN_bad_fc_valid_kept := +test=resets
FOLD_RUN_bad_core_refusal_gone := +test=reset_release
FOLD_RUN_bad_cut_edge_two := +test=resets
FOLD_RUN_bad_apb_bound_four := +test=reset_release
FOLD_EXPECTED_bad_fc_valid_kept := port checker: fc_valid high while core logic is in reset
FOLD_EXPECTED_bad_core_refusal_gone := port checker: core register 004 served 1 APB edges after its domain left reset
FOLD_EXPECTED_bad_cut_edge_two := resets: tun_out took a beat at edge [0-9]+, 3 edges after core_rst_n fell
FOLD_EXPECTED_bad_apb_bound_four := reset_release: read whose setup phase was 0 edges after the cycle of the apb_rst_n rise took 5 wait states
FOLD_RUN_bad_type_01111_non_posted := +test=credits
FOLD_RUN_bad_type_11011_posted := +test=credits
FOLD_RUN_bad_quiet_message_dropped := +test=pm_counterexamples +part=ltr_grant
FOLD_EXPECTED_bad_type_01111_non_posted := Class 01111: host_in TLP of 13 beats and 50 data credits: not delivered on tun_out within 1 us, CREDIT_ERRORS reads 00000001
FOLD_EXPECTED_bad_type_11011_posted := Class 11011: host_in TLP of 2 beats and 4 data credits: host_fc_p_hdr rose by 1 and host_fc_p_data by 4, expected at most 0 and 0 for a non-posted TLP
FOLD_EXPECTED_bad_quiet_message_dropped := LTR grant: L0s at offset -[0-9]+: an LTR message valid on host_out on edge [0-9]+, [0-9] edges after pm_ack on edge [0-9]+ and before the link reported L0

# Show that the bench catches each mutation of the skid gate and descriptor queue lines that release 2.0 rewrote
# for the 889 ps clock, outside CI
# The descriptor queue's own assertions catch most of its mutants first, so their first failure is the assertion's
# line. Each run named is the shortest that catches its mutant also with the RTL's assertions off, except for
# queue_empty_pop_hold_flag, which only the empty-flag assertion catches. That mutant sends a beat one cycle late,
# inside the latency limit that the workload checks. Four mutants change no output and survive every run. They stay
# in the list, so the target fails.
GRADE_MUTANTS := skid_gate_head skid_gate_tail_count_high skid_gate_count_one queue_head_valid_swapped \
  queue_empty_swapped queue_meet_select_inverted queue_prefetch_swapped queue_append_pop_unshifted queue_shift_dropped \
  queue_count_swapped queue_head_valid_pop_threshold queue_empty_pop_hold_flag \
  skid_gate_count_dropped skid_gate_valid_dropped queue_meet_push_dropped queue_settled_read_dropped
GRADE_MUTANT_TARGETS := $(addprefix fold_mutant_grade_,$(GRADE_MUTANTS))

GRADE_SKID_LOST := scoreboard: tun_out beat mismatch \(accepted at edge [0-9]+\)
GRADE_HEAD_FLAG := Assertion failed in .*descriptor_queue: descriptor head flag wrong
GRADE_EMPTY_FLAG := Assertion failed in .*descriptor_queue: descriptor empty flag wrong
FOLD_RUN_grade_skid_gate_head := +test=malformed
FOLD_RUN_grade_skid_gate_tail_count_high := +test=malformed
FOLD_RUN_grade_skid_gate_count_one := +test=malformed
FOLD_RUN_grade_queue_head_valid_swapped := +test=malformed
FOLD_RUN_grade_queue_empty_swapped := +test=workload
FOLD_RUN_grade_queue_meet_select_inverted := +test=workload
FOLD_RUN_grade_queue_prefetch_swapped := +test=malformed
FOLD_RUN_grade_queue_append_pop_unshifted := +test=malformed
FOLD_RUN_grade_queue_shift_dropped := +test=malformed
FOLD_RUN_grade_queue_count_swapped := +test=malformed
FOLD_RUN_grade_queue_head_valid_pop_threshold := +test=resets
FOLD_RUN_grade_queue_empty_pop_hold_flag := +test=malformed
FOLD_RUN_grade_skid_gate_count_dropped := +test=malformed
FOLD_RUN_grade_skid_gate_valid_dropped := +test=malformed
FOLD_RUN_grade_queue_meet_push_dropped := +test=workload
FOLD_RUN_grade_queue_settled_read_dropped := +test=workload

FOLD_EXPECTED_grade_skid_gate_head := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_skid_gate_tail_count_high := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_skid_gate_count_one := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_queue_head_valid_swapped := $(GRADE_HEAD_FLAG)
FOLD_EXPECTED_grade_queue_empty_swapped := $(GRADE_EMPTY_FLAG)
FOLD_EXPECTED_grade_queue_meet_select_inverted := $(GRADE_EMPTY_FLAG)
FOLD_EXPECTED_grade_queue_prefetch_swapped := model: T2H class 0 returned [0-9]+ data credits, not a sum of the charges in order
FOLD_EXPECTED_grade_queue_append_pop_unshifted := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_queue_shift_dropped := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_queue_count_swapped := $(GRADE_HEAD_FLAG)
FOLD_EXPECTED_grade_queue_head_valid_pop_threshold := $(GRADE_HEAD_FLAG)
FOLD_EXPECTED_grade_queue_empty_pop_hold_flag := $(GRADE_EMPTY_FLAG)

# The four survivors are equivalent. No port beat waits while two skid entries are held, and a free tail entry that
# loads without a beat is loaded again by the push that makes it live. A descriptor enters the staging with the
# pointers equal only while a read is in flight or the prefetch entries are full, and a macro read is pending only
# while the read pointer is behind the commit pointer, so neither term changes the empty flag.
FOLD_EXPECTED_grade_skid_gate_count_dropped := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_skid_gate_valid_dropped := $(GRADE_SKID_LOST)
FOLD_EXPECTED_grade_queue_meet_push_dropped := $(GRADE_EMPTY_FLAG)
FOLD_EXPECTED_grade_queue_settled_read_dropped := $(GRADE_EMPTY_FLAG)

# Show that the bench catches each mutation of the class decode and quiet flag lines that release 2.0 mended,
# outside CI
# The decode mutants fail the class case of +test=credits. The quiet flag mutants fail the LTR grant or own message
# part of +test=pm_counterexamples, and those of the port register terms fail its part M1, whose beats judge them.
QUIET_MUTANTS := decode_01100_dropped decode_01101_dropped decode_01110_dropped decode_01110_bit0 decode_11011_bit0 \
  decode_11011_completion decode_group_and h2t_busy_presenting_dropped h2t_busy_valid_dropped h2t_busy_and \
  t2h_busy_pending_dropped t2h_busy_loading_dropped t2h_busy_valid_dropped t2h_busy_and h2t_clear_busy_dropped \
  t2h_clear_busy_dropped h2t_clear_busy_inverted t2h_clear_busy_inverted clear_busy_swapped \
  h2t_clear_accepted_dropped t2h_clear_accepted_dropped
QUIET_MUTANT_TARGETS := $(addprefix fold_mutant_quiet_,$(QUIET_MUTANTS))

QUIET_CLASS_RUN := +test=credits
QUIET_LTR_RUN := +test=pm_counterexamples +part=ltr_grant
QUIET_OWN_RUN := +test=pm_counterexamples +part=own_message
QUIET_M1_RUN := +test=pm_counterexamples +part=m1
FOLD_RUN_quiet_decode_01100_dropped := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_decode_01101_dropped := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_decode_01110_dropped := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_decode_01110_bit0 := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_decode_11011_bit0 := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_decode_11011_completion := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_decode_group_and := $(QUIET_CLASS_RUN)
FOLD_RUN_quiet_h2t_busy_presenting_dropped := $(QUIET_OWN_RUN)
FOLD_RUN_quiet_h2t_busy_valid_dropped := $(QUIET_OWN_RUN)
FOLD_RUN_quiet_h2t_busy_and := $(QUIET_OWN_RUN)
FOLD_RUN_quiet_t2h_busy_pending_dropped := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_t2h_busy_loading_dropped := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_t2h_busy_valid_dropped := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_t2h_busy_and := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_h2t_clear_busy_dropped := $(QUIET_OWN_RUN)
FOLD_RUN_quiet_t2h_clear_busy_dropped := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_h2t_clear_busy_inverted := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_t2h_clear_busy_inverted := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_clear_busy_swapped := $(QUIET_LTR_RUN)
FOLD_RUN_quiet_h2t_clear_accepted_dropped := $(QUIET_M1_RUN)
FOLD_RUN_quiet_t2h_clear_accepted_dropped := $(QUIET_M1_RUN)

QUIET_CLASS_LIMITS = Class $(1): host_in TLP of 2 beats and 4 data credits: host_fc_$(2)_hdr rose by 1 and host_fc_$(2)_data by 4, expected at most 0 and 0 for a non-posted TLP
QUIET_LTR_LEAK = LTR grant: L0s at offset $(1): an LTR message valid on host_out on edge [0-9]+, [0-9] edges after pm_ack on edge [0-9]+ and before the link reported L0
QUIET_OWN_GRANT = Own message: PCI-PM L1 granted on a decision $(1) edges after the far-end wake request and $(2) edges from the send of the wake acknowledge on edge [0-9]+
QUIET_IDLE_REFUSED := LTR grant: PCI-PM L1 refused on an idle block
FOLD_EXPECTED_quiet_decode_01100_dropped := $(call QUIET_CLASS_LIMITS,01100,p)
FOLD_EXPECTED_quiet_decode_01101_dropped := $(call QUIET_CLASS_LIMITS,01101,p)
FOLD_EXPECTED_quiet_decode_01110_dropped := $(call QUIET_CLASS_LIMITS,01110,p)
FOLD_EXPECTED_quiet_decode_01110_bit0 := $(FOLD_EXPECTED_bad_type_01111_non_posted)
FOLD_EXPECTED_quiet_decode_11011_bit0 := $(call QUIET_CLASS_LIMITS,11011,p)
FOLD_EXPECTED_quiet_decode_11011_completion := $(call QUIET_CLASS_LIMITS,11011,cpl)
FOLD_EXPECTED_quiet_decode_group_and := $(call QUIET_CLASS_LIMITS,01100,p)
FOLD_EXPECTED_quiet_h2t_busy_presenting_dropped := $(call QUIET_OWN_GRANT,6,-5)
FOLD_EXPECTED_quiet_h2t_busy_valid_dropped := $(call QUIET_OWN_GRANT,7,-4)
FOLD_EXPECTED_quiet_h2t_busy_and := $(call QUIET_OWN_GRANT,6,-5)
FOLD_EXPECTED_quiet_t2h_busy_pending_dropped := $(call QUIET_LTR_LEAK,-6)
FOLD_EXPECTED_quiet_t2h_busy_loading_dropped := $(call QUIET_LTR_LEAK,-5)
FOLD_EXPECTED_quiet_t2h_busy_valid_dropped := $(call QUIET_LTR_LEAK,-4)
FOLD_EXPECTED_quiet_t2h_busy_and := $(call QUIET_LTR_LEAK,-6)
FOLD_EXPECTED_quiet_h2t_clear_busy_dropped := $(call QUIET_OWN_GRANT,6,-5)
FOLD_EXPECTED_quiet_t2h_clear_busy_dropped := $(call QUIET_LTR_LEAK,-6)
FOLD_EXPECTED_quiet_h2t_clear_busy_inverted := $(QUIET_IDLE_REFUSED)
FOLD_EXPECTED_quiet_t2h_clear_busy_inverted := $(QUIET_IDLE_REFUSED)
FOLD_EXPECTED_quiet_clear_busy_swapped := $(call QUIET_LTR_LEAK,-6)
FOLD_EXPECTED_quiet_h2t_clear_accepted_dropped := enter request on tun_out while [0-9]+ H2T beats from edge [0-9]+ were still on their way
FOLD_EXPECTED_quiet_t2h_clear_accepted_dropped := M1: L0s granted with a T2H beat accepted 1 edges before the decision

.PHONY: fold_mutants read_mutants bench_bad_inputs grade_mutants quiet_mutants $(FOLD_MUTANT_TARGETS) \
  $(READ_MUTANT_TARGETS) $(FOLD_BAD_TARGETS) $(GRADE_MUTANT_TARGETS) $(QUIET_MUTANT_TARGETS)

bench_bad_inputs: $(FOLD_BAD_TARGETS)
	@echo "bench_bad_inputs: all $(words $(FOLD_BAD_INPUTS)) bad inputs failed as they should"

fold_mutants: $(FOLD_MUTANT_TARGETS)
	@echo "fold_mutants: all $(words $(FOLD_MUTANTS)) mutants caught"

read_mutants: $(READ_MUTANT_TARGETS)
	@echo "read_mutants: all $(words $(READ_MUTANTS)) mutants caught"

grade_mutants: $(GRADE_MUTANT_TARGETS)
	@echo "grade_mutants: all $(words $(GRADE_MUTANTS)) mutants caught"

quiet_mutants: $(QUIET_MUTANT_TARGETS)
	@echo "quiet_mutants: all $(words $(QUIET_MUTANTS)) mutants caught"

$(FOLD_MUTANT_TARGETS) $(READ_MUTANT_TARGETS) $(FOLD_BAD_TARGETS) $(GRADE_MUTANT_TARGETS) $(QUIET_MUTANT_TARGETS): fold_mutant_%: $(RTL_FILES) $(wildcard tb/*.sv) design.json tests/mutant_design.py \
  tests/cases/fold_%.patch tests/cases/fold_mutant.toml
	@rm -rf $(FOLD_MUTANT_BUILD)/$*
	@mkdir -p $(FOLD_MUTANT_BUILD)/$*
	@echo "mutant $*: $(FOLD_RUN_$*)"
	cp -r rtl tb $(FOLD_MUTANT_BUILD)/$*/
	patch -s -d $(FOLD_MUTANT_BUILD)/$* -p1 --no-backup-if-mismatch < tests/cases/fold_$*.patch
	python3 tests/mutant_design.py design.json $(FOLD_MUTANT_BUILD)/$* $(FOLD_MUTANT_BUILD)/$*/design.json "$(FOLD_RUN_$*)"
	signoff run tests/cases/fold_mutant.toml -D mutant=$* --only design,bench -j $(SIGNOFF_CORES) \
	  --out $(FOLD_MUTANT_BUILD)/$*/signoff > $(FOLD_MUTANT_BUILD)/$*/signoff.log 2>&1 || true
	@grep -E "^(PASS|FAIL) " $(FOLD_MUTANT_BUILD)/$*/signoff.log
	@grep -q -E "^PASS +design" $(FOLD_MUTANT_BUILD)/$*/signoff.log || { echo "mutant $*: the design check did not pass"; exit 1; }
	@grep -q -E "^FAIL +bench" $(FOLD_MUTANT_BUILD)/$*/signoff.log || { echo "mutant $*: the bench check did not fail, a survivor"; exit 1; }
	@grep -h -m 1 -E "BENCH FAIL|%Error" $(FOLD_MUTANT_BUILD)/$*/signoff/bench/run.*.log > $(FOLD_MUTANT_BUILD)/$*/failure.line || true
	@grep -q -E '$(FOLD_EXPECTED_$*)' $(FOLD_MUTANT_BUILD)/$*/failure.line || \
	  { tail -n 5 $(FOLD_MUTANT_BUILD)/$*/signoff/bench/run.*.log; echo "mutant $* did not fail with '$(FOLD_EXPECTED_$*)'"; exit 1; }
	@awk '/BENCH FAIL/ { exit } /, tun_out_ready low/ { step = $$0 } END { print step }' \
	  $(FOLD_MUTANT_BUILD)/$*/signoff/bench/run.*.log > $(FOLD_MUTANT_BUILD)/$*/failure.step
	@test -z "$(FOLD_STEP_$*)" || grep -q -F '$(FOLD_STEP_$*)' $(FOLD_MUTANT_BUILD)/$*/failure.step || \
	  { cat $(FOLD_MUTANT_BUILD)/$*/failure.step; echo "mutant $* failed after that line, not in the step '$(FOLD_STEP_$*)'"; exit 1; }
	@sed 's/^/  caught as it should: /' $(FOLD_MUTANT_BUILD)/$*/failure.line
