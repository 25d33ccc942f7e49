Slice mutants, first run on the passing testbench
=================================================

``signoff run signoff/rce_slice.toml --only mutants`` on the RTL and testbench of
commit dbd067d took 458 s and passed the bars. The slice is tested where it
stands, through the top's testbench, so all eleven runs serve each mutant.

=========  ======  ==========  ========  ======  ========
draw       drawn   caught      hung      proved  survived
=========  ======  ==========  ========  ======  ========
all        31      29          0         1       1
control    22      18          1         2       1
=========  ======  ==========  ========  ======  ========

Survivors, left for better tests:

- 17 (all): ``rtl/rce_dup_filter.sv`` line 181, the term
  ``run_end[length] & window[position+length]`` stuck at 0 in the logic of
  ``advanced_window``. No run reached a window update in which this term alone
  decides the new window. A directed case with a run of set bits that ends at
  the accepted position is still to be written.
- 107 (control): ``rtl/macros/fakeregfile_128x64.sv``, bit 0 of bank 5's write
  mask stuck at 1 in the register-file model. The model is not part of the
  layout, and a test would need a write to that bank that leaves bit 0 of the
  window unchanged while another field is written.

The top's mutant draw was started on the same commit. Its proof step grew past
24 GB, and an earlier attempt beside another sign-off run was stopped by the
kernel at 31 GB, so it is not part of CI (``signoff/pending``).

Follow-up
---------

``test=limits`` now walks one connection in each slice through 33 advances
of the window at the base (gaps 1, 31, 2, 30 and so on), first with every bit
above the gap set and then with alternate bits, so that each term of
``advanced_window`` decides a bit alone. Replayed on the check's mutated
netlist, survivor 17 now fails at edge 6928 (OUT_OF_WINDOW where the model
gives UNEXPECTED). Survivor 107 is equivalent in legal use: bit 0 of a stored
window is always 0 (initialization and OPEN write zero windows, an accepted
header at the base advances past bit 0, and any other sets a higher bit), and
every write without that group writes back the window it read, so writing the
bit again stores the value already there. The whole sign-off run recorded in
``runs/rce_slice_resize.rst`` gives the check's own figure on the new
testbench.

Second follow-up
----------------

The age matrix now loads as a whole on an insertion, which renumbered the
draw. A run on that RTL (``signoff run -j 4
signoff/rce_slice.toml --only lock,design,bench,mutants``, 740 s) met the bars
and left two survivors:

- 23 (all): ``rtl/rce_match_array.sv`` line 163, ``!allocate[low]`` stuck at
  1 for the pair of entries 27 and 28. When entry 27 is refilled while entry
  28 still holds a receive, the age bit keeps saying that entry 27 is older.
- 107 (control): unchanged, bank 5 of the peer table's register-file model.

``test=limits`` now refills every entry of the match array below an older
receive, with the entries spread over the slices (slice *s* takes entries *s*,
*s* + 8 and so on). Entry *k* is posted with tag B and entry *k* + 1 with tag
C above *k* receives that match neither. A header with tag B frees entry *k*,
the next post of tag C takes it, and a header with tag C must then get the
receive in entry *k* + 1. The run takes 4 s. Replayed on the check's mutated
netlist with its own build of the bench, mutant 23 now fails, and the design
passes:

::

   BENCH FAIL edge 34670: slice 3, older receive above the refilled entry 27:
     buffer 2b3c031b0c02 at edge 34653, intended 2b3c031b0c01
   BENCH FAIL 2 errors in test limits

Mutant 107 is settled by a proof, ``formal/slice_107.sby``, as top mutant 102
is (see *Top mutants, first run on the passing testbench*, section *Third
follow-up*). The earlier reason for
it was wrong in one point. In the mutated netlist the stuck mask pin drives
the write enable of bit 3 of the word, not bit 0. The mutant is still harmless,
because every peer write carries the whole entry as the filter last saw it, so
a write without the window group writes back the stored window. The proof is a
miter of the original and the mutated model of bank 5 inside the slice's peer
path (port registers, peer table and filter, with the match array and free
list left free). It assumes that no header or op reaches the slice before its
peer banks are cleared, and it is proven by k-induction at depth 4 in 13 s
(``make -j 4 mutant-proofs`` on the working tree of commit 80dc521).

The draw was run again with the new testbench
(``signoff run signoff/rce_slice.toml --only mutants -j 4``, 717 s):

=========  ======  ======  ====  ======  ========
draw       drawn   caught  hung  proved  survived
=========  ======  ======  ====  ======  ========
all        31      30      0     1       0
control    22      18      1     2       1
=========  ======  ======  ====  ======  ========

::

   PASS  mutants      2 of 2 items passed, 717 s
   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The check still lists 107 as a survivor, since it does not read the proof.
