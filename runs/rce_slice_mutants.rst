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
