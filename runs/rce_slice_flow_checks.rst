Slice: the flow's own checks on bad inputs
==========================================

The slice flow stops, through global placement, on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply
pin. Each check was run once on the placed database with one fault put in by a
scratch script, and each failed as it must:

::

  CHECK unmatched failed as it must: 1 constraint patterns match nothing: get_ports credit_out
  CHECK unconstrained failed as it must: constraints incomplete: unconstrained endpoints, ports without delay, unclocked registers or loops
  CHECK macro failed as it must: illegal macros: u_peer.g_bank\[3\].u_ram.u_macro overlaps u_peer.g_bank\[4\].u_ram.u_macro
  CHECK supply failed as it must: 1 supply pins unconnected, such as _6399_/VDD

The clock gate check, run on a copy of the scan database with the test enable
of one gate disconnected, stopped with::

  clock gating: 1 faults, such as {u_desc.clockgate$_1 has no scan_en on its test enable}

The equivalence check of the placed netlist was also run on a copy in which one
inverter had been replaced by a buffer. It found the netlists different and
exited with 1, where the unchanged netlist passed.

The faults were an added port name in a copy of the functional SDC, the output
delay of ``ready`` removed, peer bank 3 moved 3 um east onto bank 4, the VDD
pin of one cell disconnected, and the test enable of one clock gate left open. The scratch script and the copies stayed in the
build folder.
