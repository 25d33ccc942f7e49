Top mutants, first run on the passing testbench
===============================================

``signoff run signoff/rce_top.toml --only mutants`` on commit 5ec9eed took
943 s, with a proof step that grew past 24 GB. It missed the bar of the draw
over all modules: 24 of 30 caught (80%, at least 85% needed). The control draw
met its bar.

=========  ======  ======  ====  ========
draw       drawn   caught  hung  survived
=========  ======  ======  ====  ========
all        30      20      4     6
control    20      11      3     6
=========  ======  ======  ====  ========

The survivors, each of which wants a better test:

===  =======  ==========================================================================
no.  draw     change
===  =======  ==========================================================================
9    all      ``rce_egress.sv`` 123, counter reset of the high halves stuck inactive
10   all      ``rce_ctx_table.sv`` 45, slice fields not cleared by the joint reset
11   all      ``rce_axi_regs.sv`` 269, bit 0 of the counter select stuck at 0
13   all      ``rce_desc_store.sv`` 85, bit 31 of a flop-held descriptor word in slice 6
21   all      ``rce_top.sv`` 138, the AXI synchronizer's output stuck low in the joint reset
29   all      ``rce_match_array.sv``, bit 19 of an inserted ignore mask stuck at 1 in slice 1
90   control  ``rce_desc_store.sv`` 38, the descriptor write always enabled in slice 6
91   control  ``rce_ctx_table.sv`` 45, slice fields set to 7 instead of 0 by the joint reset
93   control  ``rce_match_array.sv`` 149, no insertion into one entry's context in slice 3
94   control  ``rce_egress.sv`` 123, counter reset of the high halves inverted
101  control  ``rce_free_list.sv`` 108, bit 6 of the read pointer reset to 1 in slice 6
102  control  bank 2 write-mask bit 0 of the register-file model in slice 3
===  =======  ==========================================================================

Most survivors sit in one copy of the slice (the draw picks an instance) or in
reset values that the runs never read back after a joint reset: the slice
fields of the context table and the counters' high halves. Tests that read
every context entry and every counter after a joint reset, and traffic that
reaches entries 32 to 35 and the upper free-list words in every slice, are the
next step. The check stays open in ``signoff/pending``.

Follow-up
---------

The testbench was then extended: every slice fills its whole match array
with every ignore-mask bit exercised and checks every descriptor, cycles more
than 320 handles through its free list, and every context entry and counter is
read back after a joint reset. Run on the mutated design that the check wrote,
with the new testbench, mutants 13, 29, 91 and 93 are caught. Still surviving:
9 and 94 (only a counter past 65,535 events shows its high half), 90 (the
write registers hold the same value either way, so it may change no output),
10, 11, 21, 101 and 102. The mutant check has not been run again on the new
testbench, so the figure above stands.

Second follow-up
----------------

Two tests were added (commit 62109b4). A new run, ``test=counters``, takes
MATCHED, CLOSED and dropped returns past 65,535 and reads every counter, and
``test=limits`` now walks one connection in each slice through 33 window
advances at the base. Replayed on the mutated netlists of the first run, with
the check's own build of the bench, the testbench now catches 9 and 94 besides
13, 29, 91 and 93. The other six leave the ports and registers unchanged in
legal use, as far as the RTL shows:

===  ==========================================================================
no.  reason
===  ==========================================================================
10   a context write can meet the table's reset only if the AXI master holds
     its valids high through a joint reset, which AXI forbids
11   the counter select is read only while a counter read is pending, and every
     counter read loads it first
21   the epoch changed by a core reset alone is never compared, because a core
     reset also clears every op in flight
90   the descriptor write registers are read only while their valid is high,
     and then both designs hold the same values
101  bits 7:2 of the free list's read pointer feed only their own incrementer
102  bit 0 of every stored window is 0, so writing it again stores the same
     value
===  ==========================================================================

No formal proof of these was run; each mutant, applied by hand to every
instance, passes the whole bench, which agrees with the reasons. The whole
sign-off run recorded in ``runs/rce_top_signoff.rst`` gives the check's own
figure on the new testbench.
