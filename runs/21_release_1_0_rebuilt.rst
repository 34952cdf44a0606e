Release 1.0 rebuilt after the four-port changes
==============================================

The four-port derivative changed scripts that release 1.0 also runs: the
synthesis script (macros from ``DEFINES``), the top's RTL (its port count
from ``FBC_NUM_PORTS``, default 8), the make rules of the top's stages, the
top's global placement (the station OR-chain rebuild takes as many inputs
as there are stations) and its stage report (stations found by name). The
partition's synthesis key holds the synthesis script, so both levels were
built again. Commit ff0cd6c was cloned into an empty build folder and
built with ``make port-views``, ``make PORT_VIEWS=routed core-final``,
``make PORT_VIEWS=routed eco`` and ``make PORT_VIEWS=routed
core-handoff-views`` at eight layout threads, as run 19 was. The sign-off
command was not run on this build.

Every file was compared with run 19's build (the release build of
feffbc4) byte for byte, and the GDS files with their library and structure
dates set to zero, since the layout tool writes the time into them.

.. list-table::
   :header-rows: 1

   * - level
     - DEF, netlist, SPEF
     - LEF, Liberty SS, TT, FF
     - GDS without dates
   * - ``fbc_port``
     - equal
     - equal
     - equal
   * - ``fbc_core``
     - equal
     - equal
     - equal
   * - ``fbc_port`` after the trim ECO
     - equal
     - equal
     - equal
   * - ``fbc_core`` after the trim ECO
     - equal
     - equal
     - equal

With the GDS dates set aside, release 1.0's layouts and views are the same
files as run 19's, so run 19's sign-off stands for them. The own checks
that read only the layouts were run on this build at commit 146ec01, after
the scan shift, layout-target and PHY-timing scripts learned the port
count: scan shift 4 and 34 chains with 0 failures, layout targets 0
missed (8 partitions, widest channel 9.99 um), PHY timing at SS and FF
pass, and ``scan_en`` in shift with the same worst arrivals as run 19
(3.450 ns and 5.178 ns). Flat timing, which reads the sign-off runs'
exports, was not run on this build.

The sign-off command still refuses the frozen top's DEF as the frozen
start of ``fbc_core-eco`` (version 1.6d, "frozen.start is the final layout
itself"), tried again on this build.
