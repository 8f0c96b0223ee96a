Westerly-TRS timing constraints
===============================

The block is timed in two modes, ``func`` and ``shift``, from one SDC for
the functional ports (``flow/constraints/westerly_trs.sdc``) and one for the
scan chain ports (``flow/constraints/westerly_trs_scan.sdc``). Sign-off reads
both in each mode and sets ``MODE`` to the mode's name. The flow reads them
with ``MODE`` unset, which gives the ``func`` clocks with ``test_mode`` and
``scan_en`` left free, so that placement and repair see the functional and
the shift paths in one pass.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - 250 ps
     - 50 ps
   * - ``axil_clk``
     - 16.666 ns
     - 40 ns
     - 500 ps
     - 50 ps

- Both clocks are declared on their ports and rise at time 0. The chip
  divides ``axil_clk`` from the core source and aligns it, so we declare no
  clock groups and every path between the domains is an ordinary timed path.
  The status levels and clear strobes need no exception because each path
  has a full ``clk`` period between a launch and its next capture edge.
- A path from ``axil_clk`` into ``clk`` also takes 500 ps of setup
  uncertainty, because the divided clock's own jitter moves its launch edge.
  Paths into ``axil_clk`` take its 500 ps anyway.
- The 120 MHz period comes from the 1.25 m bin (8.33 ns round trip). The
  60 MHz AXI4-Lite rate and the 25 MHz shift rate are the customer's.
- On-chip variation is a 5% derate, early 0.95 and late 1.05, on cell and
  net delays in both modes.

Ports
-----

Every input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF.
That load is one ``sg13g2_buf_4`` input (3.5 fF) and about 40 um of signal
wire at the platform's 0.17 fF/um, so the chip must place its first buffer
within about 40 um of each output. The clock ports take the same driver.

The budgets below count from the mean clock arrival at the port registers,
through ``at_mean_arrival``. Before the clock tree is built that is the
ideal clock edge. The minimum delay is 0 on every port, so hold is checked
against a receiver and a sender with no delay of their own.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - ports
     - outside
     - inside
   * - frame state
     - ``clk``
     - ``s_frame_*``
     - 2.9 ns
     - 5.18 ns
   * - map stream
     - ``clk``
     - ``s_map_*``
     - 3.3 ns
     - 4.78 ns
   * - waveform
     - ``clk``
     - ``m_wave_*``
     - 4.2 ns
     - 3.88 ns
   * - AXI4-Lite
     - ``axil_clk``
     - ``s_axil_*``
     - 7.5 ns
     - 8.67 ns
   * - scan chains 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 2.0 ns
     - 6.08 ns
   * - scan chain 7
     - ``axil_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 2.0 ns
     - 14.17 ns
   * - test controls (flow only)
     - ``clk``
     - ``test_mode``, ``scan_en``
     - 2.0 ns
     - 6.08 ns

The inside budget is the ``func`` period less the outside budget and the
setup uncertainty. The register's clock-to-output or setup time and the 5%
derate come out of it. Each stream's budget covers its handshake port too,
in whichever direction it runs.

- The stream and AXI4-Lite budgets are the specification's. In ``shift``
  they stay as written, which leaves over 30 ns inside at 40 ns.
- The scan and test-control budgets are ours, since the specification gives
  none. We take 2.0 ns, about a quarter of the core period, because the
  flow times these ports against ``clk`` at 8.333 ns and a scan path must
  not be allowed to grow long there. In ``shift`` the same 2.0 ns leaves
  37.75 ns inside.
- Sign-off holds ``test_mode`` and ``scan_en`` by case analysis, so the
  test-control delays are set only when ``MODE`` is unset.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - setting
     - ``func``
     - ``shift``
     - reason
   * - ``set_case_analysis`` on ``test_mode``
     - 0
     - 1
     - clock gates follow their enables and the reset synchronizers are in
       use in ``func``; in ``shift`` every gate is open and the resets reach
       the flops directly
   * - ``set_case_analysis`` on ``scan_en``
     - 0
     - 1
     - in ``shift`` every scan flop takes its scan input and every SRAM has
       MEN low

Exceptions
----------

Apart from the case analysis above, the SDC has two timing exceptions, both
on the reset ports.

.. list-table::
   :header-rows: 1

   * - exception
     - ports
     - reason
   * - ``set_max_delay -ignore_clock_latency 8.0``
     - ``rst_n``, ``axil_rst_n``
     - both resets are asynchronous to both clocks and enter two-stage
       synchronizers, so they need a bound in place of a clocked check
   * - ``set_false_path -hold``
     - ``rst_n``, ``axil_rst_n``
     - the synchronizer settles an edge that lands near the clock, so a
       hold check on the first stage has no meaning

Each reset also has an input delay of 0 on its own clock. It gives the
first synchronizer stage a clocked arrival, so the timer does not list it as
an unconstrained endpoint, and the bound then replaces the clocked check.

The bound is the core period less its setup uncertainty, rounded down
(8.333 - 0.25 = 8.08, taken as 8.0 ns). It keeps each reset within one core
cycle of its first synchronizer stage, which the edge counts of the
interface note's reset table assume. In ``shift`` the bypass mux passes the
ports straight to the flops' reset pins, and the same bound then covers the
whole reset tree. The sign-off configuration caps every ``set_max_delay`` at
this 8.0 ns.

There is no multicycle path, no clock group and no false path inside a
clock. ``set_max_transition -clock_path`` is not used, so clock slew is held
only to the Liberty limits and the 150 ps sign-off figure at typical.

Crossings
---------

- In ``func`` each reset is listed as a synchronizer crossing into its own
  domain.
- In ``shift`` ``test_mode`` bypasses the synchronizers, so the resets are
  listed under a scheme of their own with that reason. Both resets must be
  held high through shift, or the flops stay in reset.
- The two clocks are listed as related, since ``axil_clk`` has a fixed phase
  to ``clk``. No other crossing exists.

Scan insertion
--------------

The flow swaps in scan flops and stitches the chains after synthesis. For
equivalence the configuration holds ``scan_en`` at 0 and lists
``scan_in`` and ``scan_out`` as added ports.

Use in the flow
---------------

- The SDC sources the sign-off command's SDC procedures, which give
  ``at_mean_arrival``. Before the clock tree this gives ``-clock CLOCK``, and
  after it a reference pin at the register nearest the mean arrival.
- The flow sets ``::clock_tree_built`` to 1 after clock tree synthesis and
  sources both SDCs again before timing repair, from a path of its own,
  because ``SDC_FILE`` is unset in that hook. The port delays then follow the
  built tree.
- The first ``-period`` in the file is the ``func`` core period, which the
  flow's synthesis step reads for ABC.
- ``make handoff`` writes the SDC of each mode at each corner in a session
  that reads that corner's Liberty, the database and sign-off's SPEF of the
  corner before the SDC, as sign-off does, so each file names the
  reference register that sign-off timed there;
  ``scripts/check_reference_pins.py`` compares them.
- The flow's own stage SDC files keep the register picked where the flow
  last read the SDC. In Release 1.1.1 that was the tree stage, and its
  final SDC counts the ``clk`` budgets from a register 0.17 to 0.27 ns
  after sign-off's mean (run record "Hand-off reference registers"). The
  metal-only ECO's mapping reads that file.

Checks
------

``signoff run --early`` reads both SDCs in each mode at every corner and
judges the periods, uncertainty, derates, port budgets, driver and load,
unconstrained endpoints and the reasons of the exceptions. Slack, the clock
tree and the reference pins are judged only by a whole run on the routed
layout.

On a netlist synthesized from the current RTL (flat, slow Liberty, SRAMs by
their Liberty, about 68,000 cells) the early run passes its sdc,
constrained and exceptions checks in both modes. It times 24,812 endpoints,
and the 4 exceptions (two case analyses, the bound and the hold cut) cover
4,368 of them. On the same netlist the crossings check passes in both modes,
and structure lists only the scan ports, which stay unread and constant
until the chains are stitched. Slack, hold repair, port skew and the
reference pins after the tree have not been checked yet, because no placed
database exists.
