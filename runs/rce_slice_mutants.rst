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
