=====================================================================
30: Release 1.2 folded into the sources, baseline, wires and power
=====================================================================

Release 1.3 starts from release 1.2 laid out again from its own RTL. This run
folds the 1.2 patches into the sources, builds and signs off both levels from
a clean checkout, and then measures two things on release 1.2's routing before
any change: the wire RC that the layout uses against sign-off's extraction,
and where the power goes.

Fold
====

The RTL and bench patches of release 1.2 were applied to ``rtl/``, ``tb/``,
``model/`` and ``tests/``. The testbench and the cases equal the locked files
byte for byte (``signoff lock``: LOCK PASS, 0 of 19 locked files missing or
changed). The ECO configuration, its patches, scripts and make targets left
the main build. Release 1.2 is rebuilt from its tag, as the README says.

Baseline
========

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of
6111f8a with an empty build folder, 28 min 51 s:

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL cid_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   FAIL  record       19 of 20 items passed, 0 s
         excepted_endpoints: 17812, recorded as 17802 (within 0.02)
   largest excess of the views over flat: -1.0 ps (func slow setup u_slice3/scan_out[0])
   BOUNDARY PASS
   flat timing: PASS

Every other step passed: scan shift through all 12 chains, the four-state
reset check, the latency log (8 cycles in every bank) and the floorplan
check. The one miss is a figure against the record of release 1.1's frozen
top: the 1.2 RTL adds the switch-cycles logic and with it 10 endpoints
under the constraints' exceptions. The top's figures were then recorded
from this layout (``signoff run signoff/cid_top.toml --record``):

.. code-block:: text

   SIGNOFF PASS cid_top: 30 passed; not applicable: frozen, rebuilt, faults, record

18 figures were written to ``runs/signoff.csv``; the rows of release 1.2's
ECO configuration left it with that configuration.

The top's setup ECO found nothing to do (layout's own timing +0.220 ns
against the 0.1 ns margin); sign-off gives +0.222 ns.

.. list-table:: Baseline against release 1.2 (run 29)
   :header-rows: 1

   * - Figure
     - Run 29, slice
     - Run 30, slice
     - Run 29, top (ECO)
     - Run 30, top
   * - Power, mW
     - 25.27
     - 25.27
     - 174.33
     - 175.34
   * - Setup / hold, ns
     - +0.324 / +0.059
     - +0.324 / +0.059
     - +0.106 / +0.102
     - +0.222 / +0.076
   * - Cell area, um2
     - 379,427
     - 379,427
     - 1,035,901
     - 1,033,624
   * - Wire length, um
     - 814,695
     - 814,695
     - 4,882,557
     - 4,721,565
   * - IR drop
     - 0.034%
     - 0.034%
     - 0.265%
     - 0.282%

The slice's RTL did not change, and its layout is run 29's.

Layer and via RC
================

``flow/rc_correlation.py`` reads a routed DEF and SPEF files of that same
routing, and fits, over every net of 20 um and more, the resistance per um of
each routing layer, per cut of each via layer, and the capacitance per um of
each layer. On release 1.2's slice (9,032 nets) and top (30,136 nets), against
the layout tool's own extraction (``6_final.spef``) and sign-off's:

.. code-block:: text

   slice        wire um | layout  ohm/um  fF/um | sign-off typ  ohm/um  fF/um
   Metal2        179054 |         0.4347 0.1562 |               0.4436 0.1394
   Metal3        372279 |         0.4381 0.1573 |               0.4443 0.1563
   Metal4        157103 |         0.4400 0.1173 |               0.4300 0.1163
   Via1           45290 |         1.9845      - |              20.0687      -
   Via2           44788 |         1.9867      - |              20.0590      -
   Via3           13830 |         1.9660      - |              20.1322      -

   top          wire um | layout  ohm/um  fF/um | sign-off slow  ohm/um  fF/um
   Metal2        830208 |         0.4390 0.1969 |               0.4377 0.2191
   Metal3       1118819 |         0.4391 0.1779 |               0.4422 0.1981
   Metal4       1303305 |         0.4395 0.1527 |               0.4375 0.1781
   Metal5       1309852 |         0.4400 0.1363 |               0.4395 0.1498
   Via1-Via4            |         1.94-2.02     |              19.9-20.2

The metal agrees; the vias do not. Sign-off takes the technology LEF's 20 ohm a
cut; the platform's RC script writes 2 ohm into the database, and the layout's
extraction reads it from there. Nets of 300 um and more carry one via every 20
to 30 um, so their resistance came out a quarter to a third of sign-off's:

.. code-block:: text

   whole nets of 300 um and more, slice: layout 0.58 ohm/um, sign-off 1.42 ohm/um
   _03392_ (top, 1,855 um)             : layout 1,188 ohm,    sign-off 4,664 ohm

Sign-off's three corners share the resistance and scale the capacitance 1.12
(slow), 1.0 and 0.88 (fast). The estimates had their own errors: the
platform's wire figures for placement (2.07 ohm and 0.173 fF a um) put the
resistance of long nets 45% above sign-off's, and its layer figures for global
routing put Metal2 at 2.5 ohm a um and every via at 2 ohm.

``flow/rc.tcl`` now sets, per corner, the layer RC of every stage's estimates
from these fits (each level with its own capacitance, since the top's wires
are denser), 20 ohm a via, and placement's wire figures from the whole-net
fits of long nets; it also keeps 20 ohm in the database. The routed stages, the
setup ECO and the slice's layout views extract with the kit's rules and scale
the capacitance per corner as sign-off does (``flow/extract_routed.tcl``). On
release 1.2's slice, the layout tool's extraction then gives 19.98 ohm a via
and, on nets of 300 um and more, 1.416 ohm and 0.148 fF a um against
sign-off's 1.424 and 0.147. The endpoint correlation is in run 33.

Where the power goes
====================

Sign-off's power check on the sustained workload at the typical corner.
``flow/power_breakdown.py`` sums ``power/instances.tsv`` by unit: registers,
clock gates and macros by their names, each synthesized gate to the unit
whose registers its output reaches, and the clock tree and the repair
buffers apart.

.. list-table:: Sign-off's groups, mW
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - Slice
     - 25.27
     - 16.90
     - 8.36
     - 0.005
     - 4.00
     - 13.80
     - 7.46
     - 0
   * - Top with slices
     - 175.34
     - 58.16
     - 16.08
     - 0.017
     - 16.13
     - 40.69
     - 5.50
     - 113.03

The top's macro figure is its four slices at their own run's 25.27 mW each
(101.08 mW) and its 17 SRAMs (11.94 mW).

.. code-block:: text

   slice                  cells  internal switching registers    total  share   (mW)
   lanes (32)              8022     7.741     2.406     6.723   10.149  40.2%
   u_dump                  6484     4.803     0.837     4.513    5.642  22.3%
   clock tree              1579     1.209     2.493     0.000    3.702  14.7%
   u_derotate              1859     1.291     0.698     1.005    1.989   7.9%
   repair buffers          1851     0.312     1.574     0.000    1.886   7.5%
   u_input                  266     0.692     0.084     0.719    0.776   3.1%
   u_code                   574     0.492     0.090     0.524    0.583   2.3%
   u_nco                    404     0.350     0.151     0.315    0.501   2.0%
   u_ring and the rest      153     0.011     0.031     0.006    0.043   0.2%

   top, own cells         cells  internal switching registers    total  share   (mW)
   clock tree              5719     6.684     9.267     0.000   15.954  21.5%
   u_peak                 11285    13.973     0.414    14.116   14.390  19.4%
   u_xbar                  3781     7.787     1.846     9.124    9.634  13.0%
   u_ingress               1058     3.453     0.282     3.517    3.735   5.0%
   repair buffers          7391     0.876     2.785     0.000    3.662   4.9%
   u_bank0..7 logic    919-1011     1.44-1.47 0.11-0.17 1.52-1.58 1.55-1.63 2.1-2.2% each
   u_bank0..3 SRAMs         2+2     1.53      0.00      -         1.53-1.54 2.1% each
   u_bank4..7 SRAMs         2+2     1.41      0.00      -         1.42      1.9% each
   u_seq                    446     0.507     0.000     0.495     0.508   0.7%
   u_bch                   2106     0.486     0.002     0.476     0.488   0.7%
   u_despread              3855     0.291     0.008     0.279     0.300   0.4%
   u_viterbi and its SRAM  4214     0.351     0.023     0.197     0.376   0.5%
   u_ring                   593     0.089     0.001     0.086     0.090   0.1%
   u_result                 407     0.031     0.001     0.027     0.032   0.0%
   logic without register  3845     0.200     0.283     0.000     0.483   0.7%

Toggle rates of the widest buses, per cycle and bit at their registers:

.. code-block:: text

   slice: derotated sample broadcast to the 32 lanes   22 bits  0.470
   slice: lane sums                                  1024 bits  0.255
   slice: dump outputs                                 64 bits  0.205
   top:   dump capture                                256 bits  0.204
   top:   bank transport operands                     256 bits  0.209
   top:   drain read data                             512 bits  0.060
   top:   peak search input                           512 bits  0.060

Most of the power is in registers that are clocked on every cycle. A scan
flop costs about 4.6 uW when its clock runs on every cycle, most of it at the
clock pin, so a register that holds its value still draws nearly all of it.
Per group of registers, the share of cycles on which Q changes
(``Q/clk``) shows where a clock is wasted:

.. code-block:: text

   top   u_peak   2,526 of 2,600 flops on the free clock, 14.1 mW, Q/clk 0.016
   top   u_xbar   1,158 of 1,158 flops on the free clock,  9.1 mW, Q/clk 0.097
   top   u_bankN  1,552 of 2,128 flops on the free clock, 10.9 mW, Q/clk 0.096
   top   u_ingress  381 of 549 flops on the free clock,    3.1 mW, Q/clk 0.204
   slice lanes    1,024 flops, gated but enabled on 94% of cycles, 6.7 mW, Q/clk 0.136
   slice u_dump     407 of 1,451 flops on the free clock,  2.7 mW, Q/clk 0.086
   slice shadows  1,024 flops gated, clock on 3% of cycles, 1.8 mW

The lane shadows draw their power at the data pins: the lane sums toggle on a
quarter of the cycles, and each toggle costs a flop's data pin about as much
as a clock edge costs its clock pin.

Plan
====

Each measure, the unit it acts on, what the breakdown predicts and what it may
cost, before it was laid out:

.. list-table::
   :header-rows: 1

   * - Measure
     - Unit
     - Predicted saving
     - Cost
   * - Clock gates on the peak search by what its registers carry: input and
       magnitude stages by the valid entering them, best registers by a valid
       magnitude, tree levels in the cycle after their inputs may move
     - top ``u_peak``
     - most of 14.1 mW of flops and their share of the tree (the search's
       input data toggle on 6% of the cycles)
     - 36 gates; the input stage's enable comes across the die from the
       banks' read stage, so its gate's setup is the tighter path
   * - Clock gates on the crossbar's capture, select and transport data by
       the flag entering each stage
     - top ``u_xbar``
     - about 3.1 mW of flops (enables high on 28 to 42% of cycles), plus tree
       and fewer toggles downstream
     - 24 gates; the select enable is 6 to 7 levels deep
   * - Clock gates on the slice serializer's pick, product and output stages,
       and on the set-up shift register
     - slice ``u_dump``, ``u_input``
     - about 1.0 mW of flops (enables high on 42 to 47%), plus the
       multipliers' inputs held between runs
     - 5 gates
   * - Lane sums reach the shadow registers' data pins only in the cycle that
       closes a window
     - slice shadows
     - about 1.0 mW of the 1.8 mW at the data pins
     - 1,024 two-input gates, about 9,000 um2 (2.4% of the slice's cells)
   * - Layer and via RC of the estimates from sign-off's extraction
     - both levels, repair buffers and sizing
     - fewer buffers and smaller cells where repair sized against wrong wires;
       the slice's 1.9 mW and the top's 3.7 mW of repair buffers are the
       ceiling
     - none expected; the layout's timing gets worse where it was optimistic
   * - Banks' E4 to E7 stages, the ingress links
     - top ``u_bankN``, ``u_ingress``
     - up to 5 mW if gated as the crossbar; kept in reserve
     - more gates deep in the update path, whose latency is fixed at 8

Not taken: fewer lanes, banks or macros, a slower clock or a lighter workload,
which the job rules out. The lanes are enabled on 94% of cycles and their
sums toggle on a quarter of them, so a gate would save little there. The
clock tree's structure is bound by the library's fanout limit of 8: the
slice's tree has 403 leaf buffers for 2,886 sinks at 8 levels, and a change of
the buffer distance gave the same tree.
