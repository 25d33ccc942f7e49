Speed grade 1 GHz
=================

The grade was built in ``build/rce_slice_1ghz`` and ``build/rce_top_1ghz`` with the flow of release 1.2,
eight threads, and the settings added one at a time: the period first, then the spare cells and the
clock transition limit, then the slice's new budgets, the gate tree roots, the balancing change and the
hold margin. Every figure below was read on the layout named, with laypnr's extraction unless it says
sign-off. Flows took about two minutes a level, so each change was judged on a routed layout.

Period alone
------------

With ``CLOCK_PERIOD=1000`` and nothing else changed, synthesis met 1.0 ns by its own estimate at both
levels (``the clock of 1000 ps is met with 4 ps to spare`` in the slice, 1 ps at the top), and both
levels routed with positive slack::

    slice  final: setup_wns_ss_ps 29.72   hold_wns_ff_ps 4.65
    top    final: worst slack max 28.97   worst slack min 3.29

The old clock check passed (taps within 11.9 ps, ``clk`` insertion 563.4 ps, skew 85.6 ps at SS).
Release 1.2's slice gives +124.0 ps on the same flow report, so the slice lost the period's 111 ps
less 17 ps that synthesis and repair won back.

Slice: result outputs and the port budgets
------------------------------------------

Every one of the slice's 40 worst paths ended at a result output, against the 900 MHz output budget of
710 ps. The path runs through two hold buffers for the −35 ps minimum output delay::

    u_io.out_data_q[46]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   317.7
    hold1694/Y (BUFx4_ASAP7_75t_R)                              401.8
    hold1695/Y (BUFx2_ASAP7_75t_R)                              445.8
    res_data[46] (out)  446.5   required 476.2   slack 29.7

Flat timing of the first layouts (``make grade-slice-budgets``) measured every slice pin. The header
inputs kept 8.5 ps of their 465 ps budget, and the top needed 616.1 ps after the slice's result pins
against 710 ps::

    header_inputs    setup    456.5 slow  g_slice[0].u_slice/hdr_data[65]   465   490
    command_inputs   hold      22.2 fast  g_slice[1].u_slice/cmd_data[61]     0    10
    result_outputs   setup    616.1 slow  g_slice[7].u_slice/res_valid       710   650
    result_outputs   hold      -9.9 slow  g_slice[4].u_slice/res_data[90]    -35   -20

The budgets were set to the proposal (specification, Speed grade 1 GHz, Slice port budgets). With them
the slice's worst paths are the peer banks' read enable and the filter's entry registers, and its hold
buffers fell from 6.08% to 5.73% of its cell area::

    u_peer.g_bank[0].u_ram.u_macro/ren_in (fakeregfile_128x64)         1057.89 1005.66   52.23 (MET)
    u_filter.filter_entry_q[34]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  1157.18 1104.70   52.48 (MET)

Flat timing then put every pin within the new budgets (``PASS func slow: 2472 slice pins within the
budgets``). On the final layouts the header inputs need 388.4 ps of their 490 ps and the result outputs 516.2 ps
of their 650 ps.

Clock transitions
-----------------

With ``CLOCK_TRANSITION=70`` the timer's slew check on the first grade top named 21 pins over the
limit at SS, the forwarded clock port first::

    axi_clk                                70.0  113.9  -43.9 (VIOLATED)
    output322/Y                            70.0  100.1  -30.1 (VIOLATED)
    clk_htree_quarter_0_buffer/A           70.0   80.7  -10.7 (VIOLATED)
    clk_htree_quarter_1_buffer/A           70.0   76.3   -6.3 (VIOLATED)
    clk_port_gates_3_buffer/A              70.0   74.1   -4.1 (VIOLATED)

The port's buffer from placement, a BUFx3 in the spine, drove the wire over the column-0 south slice.
The centre buffer drove both 125 um legs, and each quarter buffer the taps and roots of two columns.
The port buffer became a BUFx16f with its net on M7, each leg got a repeater and each column a buffer,
and the check named no pin. The slice's worst clock pin read 63.1 ps.

The new clock check then read the top in both modes at every corner and found two pins more at SS, on
the divider's branch, where the balancing's BUFx4 delay buffers drove the 100 um from the centre to the
divider's gate::

    MISS  func slow slew: 79.8 ps at u_clock_div.u_gate.u_cell/CLK, top limit 70.0
    MISS  func slow slew: 72.5 ps at clk_delay3611/Y, top limit 70.0

The delay buffers now go ahead of each root, which keeps driving its own wire, and every session
passed::

    PASS func slow: taps within 6.8 ps, 38809 registers clocked, clock tree targets met, top slew within 70.0 ps, slice slew within 70.0 ps

Spare cells and equivalence
---------------------------

The spares placed and routed without a change to timing beyond a few ps. Sign-off's equivalence check
of the slice failed on them::

    ERROR equiv        5 of 6 items passed, 396 s
            error registers: 8 of 4437 registers' next states are undecided: spare_c00_flop_1, ...

The undecided flops all took their scan input from another spare. Placing each cluster's second flop
two scan bands away changed the chain order and gave 16 undecided flops of 24, so the chain order was
not the cause, and the change was taken out. The spare flops have no counterpart in the synthesized
netlist. Proved against the synthesized netlist with the placed spares added
(``scripts/spare_netlist.py``), the slice passed both equivalence and the RTL check::

    PASS  equiv        6 of 6 items passed, 17 s
    PASS  rtl          7 of 7 items passed, 86 s

At the top the first spare netlist stopped on a spare flop clocked by the divider's output, which
placement had renamed (``net322``). Spare flops now pass over gates that clock other gates, and the
script finds a flop's clock by its gate.

Gate tree roots
---------------

Sized to their loads before the balancing, the spine gate roots came out as 123 BUFx2, 110 BUFx3,
38 BUFx4 and 2 BUFx6f (RVT), in place of BUFx12f, on the final top. In sign-off's power check of that
top on the workload run (TT), the 273 roots draw 0.351 mW, 0.098 mW of it internal and 0.253 mW
switching. Release 1.2's 270 BUFx12f roots drew 0.543 mW at 900 MHz (0.317 mW internal, 0.226 mW
switching), or about 0.60 mW scaled to 1 GHz, which gave a first estimate of about 0.25 mW saved.
Swapping the masters in a copy of the routed DEF did not serve as a measurement: the roots' wires
stayed off the larger cells' pins, and sign-off's extraction stopped on it (``STA-1670 ... TT.spef
line 970262, syntax error``).

Measured after the release run: a scratch clone of commit 748559f, with line 357 of
``flow/rce_top/htree.tcl`` changed to ``if {0 && $clock_transition} {`` so that the sizing is skipped,
started from the release run's build folder and rebuilt the grade's top from the clock tree on (the
slice and the synthesis unchanged). Sign-off's power and slack checks ran on it alone
(``signoff run -j 8 --only power,slack``), and its power check alone on the released top, both on the
workload run at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - BUFx12f roots
     - sized roots (release)
     - saved
   * - the 273 gate roots, internal and switching
     - 0.350 + 0.258 = 0.608 mW
     - 0.098 + 0.253 = 0.351 mW
     - 0.257 mW
   * - the gates that drive them (switching into the roots' inputs)
     - 0.240 mW
     - 0.182 mW
     - 0.058 mW
   * - spine clock network group
     - 2.457 mW
     - 2.139 mW
     - 0.317 mW
   * - spine, every group
     - 7.213 mW
     - 6.895 mW
     - 0.318 mW
   * - setup SS, hold FF, top alone
     - +64.1 ps, +10.4 ps
     - +69.8 ps, +11.5 ps
     -

The sizing saves 0.32 mW of the spine's workload power, 4.4% of it: 0.26 mW in the roots themselves
and 0.06 mW in the gates, which no longer drive a BUFx12f input. The flops and logic groups moved by
0.016 and −0.015 mW, which is the repair's scatter between the two layouts. The variant was not signed
off as a whole, and its hold is under release 1.2's, so it is a measurement and not a candidate.

Top: command credits
--------------------

Placed with ideal clocks, the top's worst path ran from slice 7's command credit counter to the spent
count across the spine::

    u_cmd_ingress.credit[7][0]$_SDFF_PP0_/QN   146.2
    load_slew3851/Y (BUFx2_ASAP7_75t_R)       987.2
    u_cmd_ingress.spent[3]$_SDFF_PP0_/D       1036.9   required 926.6   slack -110.3

The repair against the built tree took the top to −2.8 ps in the flow's own view (scan enable free,
budget views of the slice), within 5% of the period, and the final routed top keeps +146.0 ps on that
path.

Hold
----

With release 1.2's 3 ps margin, flat timing of the grade read +10.3 ps at FF, under release 1.2's
+11.9 ps, on spine paths::

    10.3 Startpoint: g_column[3].u_merge.res_data_out[15]$_DFFE_PP_ Endpoint: g_column[3].u_merge.res_data_out[23]$_DFFE_PP_
    10.4 Startpoint: u_op_port.entry[10]$_DFFE_PP_ Endpoint: u_op_port.entry[19]$_DFFE_PP_

A 13 ps margin with the base repair, which also pads ends that meet the margin, took the top's hold
buffers to 10.25% of its cell area, over the 8% limit::

    MISS  rce_top hold: 10.25% of cell area (3658 cells named hold<N>, ...), bar under 8%

Padding only the ends under a 12 ps margin, as ECO 1 does, gave 5.14% and +12.1 ps flat. Sign-off then
read the top alone at +9.3 ps at FF, on a scan input port, about 3 ps under the flow's figure. With a
15 ps margin that path read +12.2 ps, and the worst became a scan hop from ``clk_axi`` into a merge
station at +10.6 ps, which the flow's repair reads longer, since its session holds both corners and
gives the ``clk_axi`` register the slow corner's latency up to the divider::

    0.0106 u_axi_regs.error_count[23]$_DFFE_PP_ g_column[1].u_merge.res_valid_out$_DFF_P_
    0.0122 scan_in[12] u_egress.count_low[8][10]$_DFFE_PP_

The grade keeps 15 ps. On the final layouts, after the slice's minimum output delay was drawn again
(below), sign-off reads the top alone at +11.5 ps, again on a path from ``clk_axi`` to ``clk``, and flat
timing +13.5 ps, with hold buffers at 5.11% of the top's cell area::

    0.0115 u_ctx_table.table_rst_n$_DFF_P_ u_clock_div.table_rst_n$_DFF_P_

Slice budgets, second draw
--------------------------

With the top padding only missed ends, the budget check of the 15 ps top failed at SS::

    MISS  func slow result_outputs hold -25.6 ps at g_slice[6].u_slice/res_data[83], beyond output_min -20

The rule (−25.6 − 10, rounded) gives −40 ps, and with it every pin passed, but the slice's hold buffers
for it took its utilization over the limit::

    MISS  rce_slice utilization: 52.05% of the 110.592 x 95.040 um core ..., bar 52.0% at most

The budget is −30 ps. The slice then reads 51.91% and every pin is within the budgets, the worst need
being −18.2 ps (slice 7 ``res_data[79]``). Growing the slice by a row, which the outline goal allows,
was not needed.

.. list-table:: Before and after (SS setup, FF hold; laypnr unless marked; final layouts of release 1.3)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first grade layout
     - release 1.3
   * - slice setup, hold
     - +29.7 ps, +4.7 ps
     - +57.0 ps, +13.2 ps (sign-off)
   * - top setup, hold
     - +29.0 ps, +3.3 ps
     - +69.8 ps, +11.5 ps (sign-off)
   * - flat func setup, hold
     - +57.4 ps, +10.3 ps (with spares)
     - +57.4 ps, +13.5 ps
   * - worst clock-path transition, top, SS
     - 113.9 ps (``axi_clk``)
     - 58.3 ps (a station register's clock pin)
   * - hold buffers, top
     - 6.80% (3 ps margin)
     - 5.11% (15 ps, missed ends only)

Not checked
-----------

Release 1.2's slice flow was not run with the slice's routed repairs restricted to the ends that miss
their margin, which the reading of Q12 estimates would save about 700 cells; the grade's slice keeps
release 1.2's repairs. The chain order by clock gate, which the same reading names as the cause of most
scan-hop buffers, was not tried.
