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

Third follow-up
---------------

A rerun of the draw on the RTL with the gated age matrix (``signoff run -j 4
signoff/rce_top.toml --only mutants``, 698 s) left the same six survivors with
the same descriptions. None of them can be told apart by legal stimulus, so
each is now settled by a proof: a miter of the original and the mutated unit
in SymbiYosys, with the legal-use rules of *Hubnerite-RCE port and register
interface* as assumptions. The job files are in ``formal/``, and the mutated
module is made at run time from a patch applied to a copy of the RTL. Mutant
21 rewires a reset inside ``rce_top``, so its harness wires the op port both
ways instead. ``make mutant-proofs`` runs every proof and fails unless sby
reports PASS, so a failed, undecided or timed-out proof fails the target.

The figures below come from one ``make -j 4 mutant-proofs
mutant-proofs-selftest`` run on the working tree of commit 92a0280, after the
egress was added to the proof of mutant 11 and the proofs under the pipeline
model of mutant 21 were added (3 min 12 s together with the self-test, with
the slice's own mutant proof in the same run).

===  ==========================  =============================  ===================  ===========  ======
no.  job file                    unit in the miter              engine               result       time
===  ==========================  =============================  ===================  ===========  ======
10   ``top_010.sby``             context table, driven by the   PDR (unbounded)      proven       192 s
                                 register block, clock divider
                                 and reset synchronizers
11   ``top_011.sby``             register block and egress,     k-induction, k = 6   proven       8 s
                                 with the same clocks and
                                 resets
21   ``top_021.sby``             op port with both wirings of   PDR (unbounded)      proven, see  3 s
                                 its joint reset                                     below
21   ``top_021_slice.sby``       one slice, results against     k-induction, k = 10  proven       1 s
                                 the headers and ops it took
21   ``top_021_slice_tag.sby``   two slices whose ops differ    k-induction, k = 4   proven       12 s
                                 in tag bit 0
21   ``top_021_spine.sby``       op port, header ingress,       PDR (unbounded)      proven       61 s
                                 stations, merge stations and
                                 egress, with slice models
21   ``top_021_spine_tag.sby``   two copies of that path whose  k-induction, k = 16  proven       20 s
                                 ops carry different epochs
90   ``top_090.sby``             descriptor store               k-induction, k = 2   proven       18 s
101  ``top_101.sby``             free list                      k-induction, k = 2   proven       151 s
102  ``top_102.sby``             register-file model of peer    k-induction, k = 4   proven       11 s
                                 bank 2, in the slice's peer
                                 path
===  ==========================  =============================  ===================  ===========  ======

Each proof asserts that the outputs of the two copies agree and, as auxiliary
invariants, that their registers agree, except the register that the mutant
may change without effect, for which it asserts the condition under which that
register is read. The proof of mutant 21 compares outputs only, since the two
epochs may differ. The two copies start from the same power-up state, except
in the proof of mutant 10, where each table starts from any. The clock gate of
``clk_axi`` is taken as an enable of the ``clk`` flops (Yosys's
``formalff -declockgate``), which is exact for the gate's latch model.

Assumptions, taken from the sections *Header stream*, *AXI4-Lite port* and
*Resets* of that document:

- power-up with both resets low together for eight ``clk`` cycles, and every
  later reset as long as the minimum reset lengths require (10, 11, 21),
- the AXI master's valids low while ``axi_rst_n`` is low and rising only at an
  ``axi_clk`` edge after it, as AXI requires of a master in reset (10),
- no header or op at a slice port before the slice's peer banks are cleared,
  which the spine ensures by holding ``hdr_online`` low (102).

Mutant 10 needs the AXI rule. The table can only be written during its reset
when a joint reset freezes the register block in WRITE_GRANT and the first
``axi_clk`` edge after it finds both valids high. Without the rule the miter
fails (self-test, counterexample at frame 31). Mutant 90 loads the
descriptor word register on every cycle, and the register is read only while
its valid is high. Mutant 101 sets bit 6 of the free list's read pointer, and
bits 7:2 of that pointer feed only their own incrementer.

Mutant 11 clears bit 0 of the counter select only in cycles where no counter
read is pending. Each copy of its miter holds the register block and an
``rce_egress`` of its own, whose held count the block reads, and the AXI read
data is compared with every other output. The auxiliary invariants state that
the two egress copies agree from their first counter reset on, that their
held counts agree after a cycle of ``count_request`` with equal selects, and
that the selects agree whenever ``count_request`` is high. A select of 12 to
15 would read past the twelve counters, an undefined value that the proof
could let differ between the copies, so the held counts are compared only
after an in-range select, and the proof also shows that neither register
block ever issues another. With bit 0 of the select held low at the mutated
egress in every cycle, the miter fails on the read data (self-test, BMC to
depth 40, frame 31). The step that the earlier proof read from the RTL, that the egress takes
the select only under ``count_request``, is now part of the proof.

Mutant 102 does not do what the earlier reason assumed. In the mutated netlist
the stuck mask pin drives the write enable of bit 1 of the word, not bit 0, so
the argument about bit 0 of a stored window did not cover it. Every peer write
carries the whole entry as the filter last saw it, so a write without the
window group writes back the window that is stored. The proof tracks one word
of the bank, chosen freely, and carries auxiliary invariants for every copy of
its entry in the pipeline and for bit 0 of the stored window.

Mutant 21 is proven with a model of the op pipeline in place of the path
from the header ingress through the slices to the egress: one op is in flight
at a time, its result returns the epoch it left with, and a core reset clears
it. With a model that returns the original's epoch to both ports, the miter
fails (self-test, frame 42), so the mutant is harmless only because each port
gets its own epoch back. Four further proofs derive the model from the RTL.

- ``top_021_slice.sby`` takes one ``rce_slice`` with its peer table, match
  array, post queue, descriptor store and free list cut out, their outputs
  free. From the slice's first reset on, every header or op leaves as exactly
  one result six cycles later unless the slice reset meets it on the way. An
  op (open, close, clear count or read) returns ST_OP_DONE with tag bit 0 of
  its header in result bit 23, and nothing else returns ST_OP_DONE.
- ``top_021_slice_tag.sby`` takes two such slices, fed the same headers and
  commands except tag bit 0 of an op, and shows that their outputs differ only
  in bit 23 of an op's result. The cut-out blocks of the two slices are taken
  to answer alike, and the proof asserts that they get the same inputs, except
  the match array's search tag while ``search_valid`` is low.
- ``top_021_spine.sby`` takes the op port, the header ingress, the four
  stations, the four merge stations and the egress, wired as in ``rce_top``
  with its core reset copies, and eight slice models that allow exactly what
  the slice proof shows and leave every other bit free. The op port's joint
  reset and the AXI domain reset are free inputs, so both wirings are covered.
  It shows what the model assumes: an op is taken only while the port waits,
  and a result that reaches the port outside its reset meets an op in flight
  and carries the epoch that op left with.
- ``top_021_spine_tag.sby`` takes two copies of that path, fed the same
  headers and ops but different epochs, with slice models that share their
  free bits, as the two-slice proof allows. What the op port, the header port
  and the egress output see agrees in both, except bit 23 of an op's result,
  so both ports get the same result valid and entry.

The spine proof showed that a result can still leave the last merge station
in the first cycle of a core reset, which the earlier model excluded. The op
port holds its state in reset then and ignores the result, so the model now
assumes an op in flight only for a result outside a core reset, and the proof
of mutant 21 passes with it.

What these proofs do not cover is still read from the RTL:

- the match array ignores its search tag while ``search_valid`` is low, since
  the tag feeds only the compare that ``search_valid`` masks. A two-copy proof
  over the whole array did not finish, in 10 minutes with k-induction or in
  5 minutes with PDR, and was dropped,
- a cut-out block answers alike in both slices while its inputs agree. This
  holds for deterministic blocks when no combinational loop runs through
  them, and Yosys's ``check`` pass finds no loop in the flattened slice,
- the register block issues ops with codes 1 to 4 only, which the two-copy
  proof of the path assumes,
- the egress counters, which the two-copy proof of the path does not compare,
  count from status bits and drop signals that it shows to agree.

``make mutant-proofs-selftest`` runs nine bad miters, each of which must fail:
mutant 10 without the AXI rule, mutant 11 with bit 0 of the select held low at
the mutated egress, mutant 21 with one epoch returned to both ports, mutant 90
with one descriptor bit flipped in the mutated copy, and mutant 102 with
headers let in before the banks are cleared. The last fails on one of its own
auxiliary invariants, which shows that the port rule is needed by the proof as
written, not that the mutant is visible without it. The four proofs under the
model of mutant 21 each have one as well:

======================  ==============================================  =========
job file                bad variant                                     fails at
======================  ==============================================  =========
``top_021_slice``       epoch expected from tag bit 1                   frame 8
``top_021_slice_tag``   tag bit 0 differs in headers as well            frame 3
``top_021_spine``       slice models may return ST_OP_DONE for a        frame 27
                        header
``top_021_spine_tag``   bit 23 of op results compared as well (BMC to   frame 24
                        depth 32)
======================  ==============================================  =========

::

   [top_010_proof] engine_0: Property proved.  Time =   176.84 sec
   [top_011_proof] summary: successful proof by k-induction.
   [top_021_proof] engine_0: Property proved.  Time =     2.15 sec
   [top_021_slice_proof] summary: successful proof by k-induction.
   [top_021_slice_tag_proof] summary: successful proof by k-induction.
   [top_021_spine_proof] engine_0: Property proved.  Time =    59.93 sec
   [top_021_spine_tag_proof] summary: successful proof by k-induction.
   [top_090_proof] summary: successful proof by k-induction.
   [top_101_proof] summary: successful proof by k-induction.
   [top_102_proof] summary: successful proof by k-induction.
   top_010            FAIL        18 s (must be FAIL)
   top_021            FAIL         5 s (must be FAIL)
   top_021_slice      FAIL         1 s (must be FAIL)
   top_021_slice_tag  FAIL         3 s (must be FAIL)
   top_011            FAIL        25 s (must be FAIL)
   top_021_spine      FAIL         3 s (must be FAIL)
   top_021_spine_tag  FAIL        27 s (must be FAIL)
   top_090            FAIL         2 s (must be FAIL)
   top_102            FAIL         6 s (must be FAIL)

The team's equivalence checker was not used for these proofs. It compares a
netlist with a reference, and its only input constraint is a held value, so
it cannot take the AXI and reset rules. The check's own figure is unchanged,
because the draw still counts these six as survivors. The draw was not run
again on the testbench of this follow-up.
