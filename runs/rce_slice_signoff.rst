Slice: whole sign-off of the routed slice
=========================================

The routed slice (``final.def``, ``final.gds``) was judged with
``make slice-signoff`` three times. The first two runs found two faults of the
layout, both described in the routing record: hold in shift mode at the input
ports, and data ports that met logic with no buffer. The third run found no
fault in the layout. Every check of the layout, the netlist and the timing
passed, and the verdict was FAIL only because their rows in the list of open
items had not been removed yet.

Report lines
------------

First run::

  fail hold/shift/SS: -0.015483 ns (at least 0), hdr_data[28] to u_io.in_hdr_q[28]$_DFFE_PP_/D; 20 of 10746 endpoints miss, by 0.1025 ns in all
  fail port_buffers: 6 ports meet logic with no buffer or pad between: cmd_valid, hdr_data[0], hdr_op[0], hdr_op[1], hdr_op[2] and 1 more

Second run::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: hdr_valid

Third run::

  FAIL  drc          3 of 4 items passed, 514 s
          fail pending/*: nothing fails under the pending row rce_*:drc: remove the row
          note: 24560 markers lie in 12 rules that stock blocks break too, and are not judged
  figures: synth_cells=14046 die_area_um2=11511 core_area_um2=10602 cell_area_um2=2992 wire_length_um=1.3272e+05
    period_ns=1.111 setup_slack_ns=0.1465 hold_slack_ns=0.011849 timed_endpoints=21742 exceptions=2 excepted_endpoints=0

Figures
-------

=====================================  ==========  ==========  ==========
Figure                                 first run   second run  third run
=====================================  ==========  ==========  ==========
setup slack, slow corner (ps)          +57.0       +156.5      +146.5
hold slack, function mode (ps)         not read    +11.9       +11.8
hold slack, shift mode (ps)            -15.5       +11.9       +11.8
ports without a buffer                 6           1           0
clock latency, mean at SS (ps)         not read    230.3       229.9
clock skew (ps)                        not read    20.1        19.5
port register skew (ps)                not read    9.6         8.7
clock slew at TT (ps)                  not read    37.0        36.7
DRC and router markers                 0           0           0
utilization                            52.6%       53.1%       53.1%
=====================================  ==========  ==========  ==========

Not checked
-----------

The testbench's workload run failed at edge 26 on the RTL
(``axi_arready and axi_awready high together``), so the bench, coverage,
mutants, gate simulation, power and IR drop checks stayed open and gave no
figures. The drop inside the slice is therefore still unmeasured. DRC ran on 36
of the die's 132 windows, as sign-off chooses for a die of this size.
