Hand-off reference registers
============================

The SDC counts every port budget from the register whose clock arrival is
nearest the mean (``at_mean_arrival``, written as ``-reference_pin``).
Sign-off picks that register in one session for each mode and corner, on
its own extraction read before the SDC. Up to ``0c142b6`` the hand-off SDC
of each mode was written by a session that read the typical Liberty and
the database alone, with no parasitics, and the timing models of all three
corners were written from that one func SDC.

What ran
--------

All on the Release 1.1.1 post-ECO database, rebuilt for this run in a new
clone of ``0c142b6`` with an empty build folder (``make eco``: the frozen
flow and the ECO mapping, which again took 158 spare cells from 42 groups
and left every row point within 95.4 um of a free group, as in the release
run):

#. ``signoff run signoff/westerly_trs_eco.toml --only timing`` (sign-off
   1.6d, ``-j 8``): SIGNOFF PARTIAL, all 8 timing checks pass, setup
   +0.105 ns and hold +0.003 ns, as in the release run. It wrote the SPEF of
   each corner and the constraints as it read them
   (``timing/MODE/CORNER/effective.sdc``).
#. ``make handoff`` of ``0c142b6`` on that database and run: the views as
   released (2 min 26 s).
#. ``make handoff`` of the mended scripts, pointed at the same database and
   sign-off run (``HANDOFF_RESULTS``, ``HANDOFF_SIGNOFF``; 7 min 46 s): an
   SDC for each mode and corner, each written on sign-off's SPEF of its
   corner read before the SDC, and the timing model of each corner from
   its own func SDC.
#. ``scripts/check_reference_pins.py`` on both sets of SDC files, and
   ``scripts/reference_offsets.py`` (func mode, one OpenROAD session a
   corner that reads the database as sign-off does) on the reference pins
   of four SDC files: the released hand-off SDC, the mended hand-off SDC of
   the corner, sign-off's ``effective.sdc`` of the corner, and the flow's
   own ``6_final.sdc`` of the post-ECO database.

Registers and offsets
---------------------

Offset is the register's clock arrival (midway between early and late)
less the clock's mean over its registers at that corner, on sign-off's
SPEF, in ns; the table is condensed from the output of
``scripts/reference_offsets.py``:

.. list-table::
   :header-rows: 1

   * - corner, clock
     - released hand-off SDC
     - mended hand-off SDC and sign-off
     - flow's ``6_final.sdc``
   * - slow, ``clk``
     - ``g_lane[1].g_set[1].u_acc/drain_d[30]``, -0.0315
     - ``g_lane[0].u_lane/s3_vd_carry[22]``, -0.0000
     - ``g_lane[1].g_set[0].u_acc/add_last``, +0.2748
   * - typical, ``clk``
     - the same register, -0.0336
     - ``g_lane[1].g_set[0].u_acc/drain_d[29]``, +0.0001
     - the same register, +0.2137
   * - fast, ``clk``
     - the same register, -0.0261
     - ``g_lane[1].u_lane/sigma_q[147]``, +0.0001
     - the same register, +0.1741
   * - slow, ``axil_clk``
     - ``u_regs/s_axil_rdata[21]``, +0.0081
     - ``u_regs/_1104_``, +0.0015
     - ``u_regs/_1091_``, -0.0146
   * - typical, ``axil_clk``
     - the same register, +0.0021
     - ``u_regs/_1098_``, +0.0010
     - the same register, -0.0017
   * - fast, ``axil_clk``
     - the same register, +0.0031
     - ``u_regs/_1100_``, -0.0005
     - the same register, -0.0006

Means at slow, typical and fast: ``clk`` 2.6305, 1.7191 and 1.1994 ns,
``axil_clk`` 2.5480, 1.6449 and 1.1357 ns. Sign-off picks another
register at each corner, so no single SDC of a mode can name sign-off's
register at all three.

Before the mend the released hand-off SDC counted every ``clk`` budget
from a register 26 to 34 ps before sign-off's, so each ``clk`` port budget
in it was that much earlier than the one signed off, and each
``axil_clk`` budget 2 to 7 ps later. The check, given the released func
SDC as the SDC of each corner, fails::

    func slow clk: hand-off g_lane[1].g_set[1].u_acc/drain_d[30]$_DFF_PN0_/CLK, sign-off g_lane[0].u_lane/s3_vd_carry[22]$_DFF_P_/CLK: DIFFERS
    func fast clk: hand-off g_lane[1].g_set[1].u_acc/drain_d[30]$_DFF_PN0_/CLK, sign-off g_lane[1].u_lane/sigma_q[147]$_DFF_P_/CLK: DIFFERS
    check_reference_pins: FAIL (6 clocks differ from sign-off)

After it, all twelve mode, corner and clock pairs name sign-off's
register::

    func slow clk: hand-off g_lane[0].u_lane/s3_vd_carry[22]$_DFF_P_/CLK, sign-off g_lane[0].u_lane/s3_vd_carry[22]$_DFF_P_/CLK: same
    shift fast axil_clk: hand-off u_regs/_1100_/CLK, sign-off u_regs/_1100_/CLK: same
    check_reference_pins: PASS

Timing models
-------------

The Liberty models of the three corners written before and after the mend
are equal byte for byte (and so is the LEF). ``write_timing_model``
characterises each port's arcs against the clock port and does not read
the SDC's input and output delays, so the reference register moved no arc
of the models; it moves the budgets of the SDC files alone.

The flow's own SDC
------------------

The flow writes its own SDC at each stage, and ``6_final.sdc`` of the
Release 1.1.1 layout counts the ``clk`` budgets from a register 0.17 to
0.27 ns after the mean, because at ``0c142b6`` the SDC was last read at the
tree stage, on placement parasitics. It is no hand-off view and the timing
models do not read it. The metal-only ECO's mapping reads it, so its quick
timing of port paths counts from that register. It is not changed here,
since a change would change the released ECO's inputs; the head's route
ECO reads the SDC again on its own extraction of the routed tree, and its
pick has not been measured against sign-off's.
