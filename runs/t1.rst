t1: hand-off SDC against the sign-off timer on the layout of r13
================================================================

Run ``t1`` wrote the hand-off SDCs of release 2.0 again from the routed database of run ``r13``, with the scripts of commit 3d2439b and the views' SPEF of ``r13``, and ran ``make signoff-timer-compare`` on them. Nothing else of the hand-off was rebuilt.

The cause
---------

The block's constraints count every port budget from the clock pin of the register nearest the mean clock arrival, which the sign-off timer chooses as it reads them. The hand-off SDC gives the early and late arrival of such a register as numbers, and in ``r13`` the router's timer chose that register. The two timers chose different ones:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, slow corner, ``func``
     - mean
     - ``u_builder.cu[574]``
     - ``u_fetch.motion[270]``
   * - router's timer
     - 251.272 ps
     - chosen, 0.001 ps from the mean, 225.695 to 276.852 ps
     - 0.031 ps from the mean, 223.411 to 279.195 ps
   * - sign-off timer
     - 251.283 ps
     - 0.030 ps from the mean, 225.695 to 276.812 ps
     - chosen, 0.001 ps from the mean, 223.426 to 279.138 ps

The router's timer counts the clock pins of the 14 SRAMs in the mean, which moves it 0.023 ps earlier, and on the same SPEF it reads each register's midway arrival up to 0.06 ps apart from the sign-off timer. The ten registers nearest the sign-off timer's mean lie within 0.008 ps of it, and their early-to-late spread ranges from 50.2 to 55.7 ps, so a shift of a few hundredths of a picosecond changes the choice by a few picoseconds of arrival. The sign-off timer launches an input at the reference register's late arrival for setup and its early arrival for hold, without reconvergence credit, so every ``core_clk`` input of the hand-off SDC was 279.138 - 276.852 = 2.29 ps looser at the slow corner.

In the timer that the sign-off runs, the shift mode gave a second difference. Each clock gate of the kit has a conditional falling arc from CLK to GCLK that is always true once ``scan_en`` holds SE at 1, and the plain arc is then dropped, so no rising edge passed a gate. With the kit's libraries the shift mean came out at 256.393 ps against 251.283 ps. The sign-off reads the sequential libraries without that condition.

The fix
-------

``make handoff`` now takes the reference register of each clock and its early and late arrival in the timer that the sign-off runs, at each mode and corner, on the routed DEF with the views' SPEF and the sequential libraries without the condition (``reference_MODE_CORNER.txt``). The router's timer then reads the block's constraints with those registers named (``project_MODE_CORNER.sdc``) for the port slacks and the output credit. The credit is held within the register's early-to-late spread, and the arrivals and the credit are rounded to 0.001 ps on the strict side. The reference step chose the sign-off timer's register at every clock, mode and corner, and the hand-off SDC now holds, at the slow corner::

   core_clk {mean 251.283 early -27.857 late 27.855 credit 16.771}

No margin was added.

Results
-------

Project less hand-off slack in ps from the comparison on the layout of ``r13``, where a negative figure means that the hand-off SDC is the looser:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``r13`` loosest port
     - ``r13`` strictest port
     - ``t1`` loosest port
     - ``t1`` strictest port
   * - ``func`` SS
     - -2.287 (``ci_data[48]`` setup)
     - +36.674 (``fo_data[122]`` setup)
     - +0.000 (none looser)
     - +38.942 (``fo_data[92]`` setup)
   * - ``func`` TT
     - -0.932 (``ci_valid`` setup)
     - +22.392 (``fo_data[31]`` setup)
     - +0.000 (none looser)
     - +23.302 (``fo_data[34]`` setup)
   * - ``func`` FF
     - -0.025 (``byp_in_data[247]`` hold)
     - +20.086 (``fo_data[7]`` setup)
     - +0.000 (none looser)
     - +19.577 (``fo_data[31]`` setup)
   * - ``shift`` SS
     - -2.287 (``ci_data[51]`` setup)
     - +53.445 (``fo_data[110]`` setup)
     - +0.000 (none looser)
     - +55.712 (``fo_valid`` setup)
   * - ``shift`` TT
     - -0.932 (``scan_in[8]`` setup)
     - +31.453 (``fo_data[142]`` setup)
     - +0.000 (none looser)
     - +32.362 (``fo_data[61]`` hold)
   * - ``shift`` FF
     - -0.025 (``byp_in_data[247]`` hold)
     - +28.642 (``fo_valid`` setup)
     - +0.000 (none looser)
     - +28.133 (``fo_data[167]`` setup)
   * - failed port checks
     - 750 of 19,572
     -
     - 0 of 19,572
     -

Every input now agrees within 0.001 ps. The outputs stay stricter, by 13.6 to 38.9 ps in ``func`` at the slow corner, because the sign-off timer captures them at the reference register's late arrival for setup and its early one for hold, while the hand-off SDC gives the early arrival plus the least reconvergence credit. The ``core_clk`` outputs are 2.2 ps stricter than in ``r13`` at the slow corner, since the new register's early arrival lies further from the mean. From ports.txt of ``r13``::

   func SS ci input setup 179 -2.3 -2.3
   FAIL func SS: input ci_data[0] setup differs by -2.3 ps
   19572 port checks compared, 750 failed

and of ``t1``::

   func SS ci input setup 179 0.0 0.0
   func SS fo output setup 321 38.9 38.9
   func SS loosest axi_araddr[4] hold +0.000 ps, strictest fo_data[92] setup +38.942 ps
   shift SS loosest axi_araddr[4] hold +0.000 ps, strictest scan_out[15] setup +55.712 ps
   19572 port checks compared, 0 failed

In the router's timer, ``make handoff-sdc-check`` passed with every input within 0.058 ps of the block's constraints, and ``make view-check`` passed on the Liberty views of ``r13``. ``make handoff-bad`` and ``make handoff-reports-bad`` failed on each bad input as expected.

Not run
-------

- The comparison on the layout of the ECO revision (release 2.1).
- The rest of ``make handoff``: views, SPEF and reports were taken from ``r13``. The hand-off SDCs in the views of ``r13`` are the earlier ones.
- The reference step adds one session a mode and corner, about 3 minutes each on one thread.
