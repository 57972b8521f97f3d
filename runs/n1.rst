n1: release 1.3 from a new clone, up to synthesis
=================================================

Run ``n1`` tried the README's command for release 1.3 as a new user would, in a new clone with a plain build folder of its own::

   git clone /work/main /var/cache/amv/rel13try
   cd /var/cache/amv/rel13try
   git checkout 5e4e4bd
   mkdir build
   make signoff THREADS=4

At the time the README gave only ``make signoff`` at the release's commit. ``SIGNOFF_ARGS=--record``, which run ``r12`` added, acts only on the sign-off command and leaves the steps before it unchanged. Nothing beyond the README was needed to start the run. The build folder was made by hand, so the run does not show that the make rules create it, although they do so by their ``mkdir -p`` steps.

The clean step removed the build's synth, equiv, signoff and eco folders, and synthesis of the RTL of release 1.2 wrote its netlist 15 seconds after the start, with 27 s of CPU time on 4 threads. It reported 49,959 cells, 10,286 of them registers, and 19,943.9 um2. These counts include the 14 SRAM macros (12,666.4 um2), so the standard cells equal those that the README gives for release 1.2 after synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (README, specification)
     - ``n1``
   * - cells after synthesis, macros left out
     - 49,945
     - 49,945 (49,959 with the 14 macros)
   * - registers
     - 10,286
     - 10,286
   * - cell area after synthesis, macros left out
     - 7,277 um2
     - 7,277.5 um2 (19,943.9 with the macros)

The run was meant to stop once synthesis had finished, but it went on into the layout stages for 27 s more: floorplan, macros, pins, power grid, scan swap and placement finished, and the scan stitch was running when the process group of ``make`` was ended with a TERM signal, 41 s after the start. make printed::

   make[1]: *** [flow/flow.mk:45: build/flow/7_stitch.odb] Terminated
   make: *** [Makefile:78: signoff] Terminated

The layout stages of that commit run the router with 6 threads, which ``THREADS=4`` does not change (the README, Building a release, now says so).

Not run: the rest of the flow, the sign-off of release 1.2 and the project's checks, and the whole ECO part. ``make signoff`` at 5e4e4bd reaches the ECO's synthesis (``make eco-synth`` of that commit) only after the sign-off and checks of release 1.2, so the ECO's synthesis was not reached and was not run by hand. No figure of the layout was read.
