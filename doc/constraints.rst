.. ============================================================================
.. constraints.rst : timing constraints of both levels and their budgets
.. ============================================================================

============================
Ebro-GDM timing constraints
============================

1. Design
=========

Ebro-GDM is constrained at two levels. ``constraints/ebro_gdm.sdc`` holds
the top level and ``constraints/gdm_core.sdc`` the partition, each for all
four modes. The mode is taken from the variable ``SIGNOFF_MODE`` (``func``
when it is not set), which the sign-off sets for each mode and the flow
leaves unset. ``constraints/gdm_core_views.sdc`` reads the partition's file
without its port drivers, for writing the partition's timing views, since
the view generator would count the clock port's driver into every arc.

Both files are arranged by clock and interface: clocks, mode controls, port
environment, port budgets of each interface, and the exceptions last. Every
port budget counts from the mean clock arrival at the level's registers,
through ``at_mean_arrival`` of the sign-off's SDC helper. All figures of
sections 5 and 6 are estimates from the slow Liberty and the flow's wire
parasitics, made before any layout.

2. Clocks and modes
===================

The clock periods and the case analysis of each mode are given in the
following table. The partition has ``clk`` alone and no ``mbist_mode``
port.

================  ==========  ===========  =============  ===========  ==============
Mode              ``clk``     ``reg_clk``  ``test_mode``  ``scan_en``  ``mbist_mode``
================  ==========  ===========  =============  ===========  ==============
``func``          8.680 ns    40 ns        0              0            0
``scan_shift``    50 ns       50 ns        1              1            0
``scan_capture``  8.680 ns    40 ns        1              0            0
``mbist``         8.680 ns    40 ns        0              0            1
================  ==========  ===========  =============  ===========  ==============

The setup uncertainty is 3% of each period (0.260 ns at 8.680 ns, 1.2 ns at
40 ns, 1.5 ns at 50 ns) and the hold uncertainty 50 ps. Cell and net delays
are derated by 5%, early and late. At the top level ``rst_n`` and
``reg_rst_n`` are also held at 1 in ``scan_capture`` (section 7).

3. Port environment
===================

Every input, the clocks included, is driven by sg13g2_buf_2, and every
output is loaded with 20 fF. The loads are set ahead of the port delays.

4. Top-level port budgets
=========================

The budgets of the specification are given in the following table as
shares of the period of the interface's clock in the current mode. The
hold side of every budget is 0 ns.

=============================================  ===========  ==============  ==============
Ports                                          Clock        Input           Output
=============================================  ===========  ==============  ==============
``sK_axis_tdata``, ``_tvalid``, ``_tlast``     ``clk``      45%
``m_axis_tready``                              ``clk``      40%
``m_axis_tdata``, ``_tvalid``, ``_tlast``      ``clk``                      40%
``reg_req``, ``reg_we``, ``reg_addr``,         ``reg_clk``  50%
``reg_wdata``
``reg_ack``, ``reg_rdata``                     ``reg_clk``                  50%
=============================================  ===========  ==============  ==============

5. Test interface budgets
=========================

The test ports are not budgeted by the specification. They reach the
chip's test controller and pads, whose share is set here as given in the
following table.

=============================================  ===========  ====================  ====================
Ports                                          Clock        ``scan_shift``        at-speed modes
=============================================  ===========  ====================  ====================
``scan_in[9:0]``, ``scan_out[9:0]``            ``clk``      40% (20 ns)           5% (0.434 ns)
``scan_in[10]``, ``scan_out[10]``              ``reg_clk``  40% (20 ns)           5% (2.0 ns)
``test_mode``, ``scan_en``, ``mbist_mode``     ``clk``      50% (25 ns)           50% (4.34 ns)
``mbist_done``, ``mbist_fail``                 ``clk``      50% (25 ns)           50% (4.34 ns)
=============================================  ===========  ====================  ====================

The scan chains shift only in ``scan_shift``. There the chip's pads,
wiring and tester skew take 40% of the 50 ns, as much as the output
stream's share, and the block keeps 28.5 ns after uncertainty. The longest
scan wire inside the block runs from the south edge to the far partition's
pins, about 3 mm or 2.1 ns, so shift timing is never critical. In the
at-speed modes the scan ports carry no data that is used. They keep a
small budget so that these long wires are still timed for setup and hold,
and so that no exception is needed on them.

``test_mode``, ``scan_en`` and ``mbist_mode`` are held by case analysis in
every mode, so their budget only keeps them constrained. ``mbist_done`` and
``mbist_fail`` leave registers of the test controller in the spine, about
1 mm from the south edge, and take half the period like the register port.

6. Partition port budgets
=========================

6.1 Paths across the boundary
-----------------------------

Every partition input is registered at the partition edge and every output
comes from a register. A path across the boundary therefore runs from a
register of one level to a register of the other, through the top's wire
in the channel. The partition's port budget is the share of that path that
lies outside the partition.

The input path from the top's forwarding register to the partition's input
register is estimated in the following table. The top's registers that
forward bins sit at the west edge, so the wire to the partition pins near
the central channel is up to 1.5 mm long. A wire repeated with sg13g2_buf_4
every 500 um takes about 0.7 ns per mm at the slow corner.

==============================================================  =========
Item                                                            Time (ns)
==============================================================  =========
period                                                          8.680
setup uncertainty, 3%                                           0.260
clock skew between the levels' registers (specification limit)  0.700
available                                                       7.720
clock to output of the top's forwarding register at 20 fF       0.50
offset of the top's port register from the mean arrival         0.30
top-level wire to the partition pin, 1.5 mm                     1.05
partition port buffer and 200 um of wire                        0.35
offset of the partition's input register from the mean arrival  0.30
setup of the partition's input register                         0.50
sum                                                             3.00
margin                                                          4.72
==============================================================  =========

The output path from a partition output register to the top's register
holds the same items in the other order and gives the same sum. The margin
is shared so that each level keeps about 2 ns, as the following table
shows. The larger share goes outside the partition, since the top's part
holds the long wire and the skew.

====================================  ==============  ========  ========  =========  =========
Ports                                 Outside         Top       Top       Partition  Partition
                                                      estimate  margin    estimate   margin
====================================  ==============  ========  ========  =========  =========
inputs ``bin_*``, ``cfg_*``,          60%, 5.208 ns   2.55 ns   2.66 ns   1.15 ns    2.06 ns
``mbist_start``, ``mbist_short``
outputs ``res_*``, ``cfg_*``,         60%, 5.208 ns   2.55 ns   2.66 ns   1.15 ns    2.06 ns
``mbist_busy``, ``mbist_done``,
``mbist_fail``
====================================  ==============  ========  ========  =========  =========

The top's estimate includes the 0.7 ns skew. The partition keeps
8.680 - 0.260 - 5.208 = 3.212 ns for its own part of each path.

6.2 Reset
---------

The partition's ``rst_n`` is the released core reset from the top's
synchronizer, so it is a clocked input. It is timed by recovery and removal
at every flip-flop of the partition, about 2,300 at the first synthesis.
The estimate of the following table gives it 50% outside.

============================================================  =========
Item                                                          Time (ns)
============================================================  =========
top synchronizer clock to output and test bypass multiplexer  0.75
top-level spread to the four partitions, 2.5 mm               1.75
top offset from the mean arrival and skew between levels      1.00
top estimate, against 50% (4.340 ns)                          3.50
partition reset tree of four buffer levels                    1.20
partition wire across its width, 1.4 mm                       1.00
partition offset from the mean arrival and recovery           0.70
partition estimate, against 4.080 ns                          2.90
============================================================  =========

6.3 Test ports
--------------

``test_mode`` and ``scan_en`` take 50% outside, like the reset, and are held
by case analysis in every mode. ``scan_in`` and ``scan_out`` take 60% in
every mode, like the other links, which leaves the partition 3.2 ns at
speed and 18.5 ns in shift for a path to or from the chain's end register.

6.4 Check
---------

The budgets are held by the partition's sign-off configuration as port
limits. The top is timed with the partition's own Liberty views, and the
flat timing across both levels checks that the shares add up.

7. Asynchronous inputs and crossings
====================================

``rst_n`` and ``reg_rst_n`` are asynchronous at the top level. Each is
released through a two-flop synchronizer in its domain, and ``rst_n`` has a
second synchronizer on ``reg_clk``. A reset is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period of the mode
from its port, with its hold check removed, so that it reaches every
register it clears within a core clock cycle.

In test mode the synchronizers are bypassed, and the tester drives each
reset straight to the registers of its domain, in step with that clock.
The bound does not apply there. In ``scan_shift`` each reset is a clocked
input at the mean arrival of its clock with the scan ports' 40% of the
period (20 ns), timed for setup, recovery, hold and removal like any other
port. The clocked arrival is needed because the partitions' models time
``rst_n`` by setup and hold against ``clk``. From an input without a
clocked arrival the timer counts their ``rst_n`` pins as unconstrained
endpoints, and a bound from a clocked input would count the mean clock
latency against the one period. In ``scan_capture`` both resets are held
at 1 by case analysis, so no reset path is timed in that mode. Capture
runs with the resets inactive, and the reset paths are timed in
``scan_shift``.

The register port crosses between ``reg_clk`` and ``clk`` by a
request and reply handshake of levels through two-flop synchronizers. The
request words (``access_we``, ``access_addr``, ``access_wdata``) are loaded
with the request and held until the reply has been seen, and the read data
are loaded before the reply rises and held until the request falls. Both
directions are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period, with hold removed between the clocks. A held word then
arrives at most one ``clk`` period after its handshake level is launched,
while the level needs two synchronizer stages before it is used, so the
word is stable when it is read. No false path covers a setup check, and no
clock groups are set.

8. Exceptions
=============

The exceptions of both levels are listed in the following table. Each has
its reason in a comment right above it in the SDC.

===============================================  ========  ========================================
Exception                                        Level     Reason
===============================================  ========  ========================================
case analysis on ``test_mode``, ``scan_en``      both      static within a mode
case analysis on ``mbist_mode``                  top       held through a whole BIST run
``set_max_delay`` from the resets, ``func``      top       asynchronous, released by synchronizers
and ``mbist``
``set_false_path -hold`` from the resets,        top       release is taken by the synchronizers
``func`` and ``mbist``
case analysis on ``rst_n`` and ``reg_rst_n``,    top       capture runs with the resets inactive,
``scan_capture``                                           and reset paths are timed in
                                                           ``scan_shift``
``set_max_delay`` between ``clk`` and            top       handshake through synchronizers, with
``reg_clk``, both ways                                     held words
``set_false_path -hold`` between the clocks,     top       asynchronous clocks
both ways
===============================================  ========  ========================================
