===================================================
g0: the base's failing paths at 937.5 ps, by class
===================================================

Run g0 is ``make measure-1g067 NUM_CORES=4`` (``eco/1g067/measure.tcl``, commit
3421104) on the final database of base run p12 and its extraction, timed at
SS with the 1.0667 GHz grade's 937.5 ps clock and ``scan_en`` held at 0. It
ran before any round of the grade. The report is
``build/flow_1g067/reports/path_classes.txt``::

   base at core_clk 937.500000 ps on its extraction: WNS -91.4 ps, TNS -29213.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS

Failing endpoints
-----------------

A path is classed mostly by its endpoint: bank result registers (table read
and way select, or any path from a table macro), candidate registers
(candidate compare), filter and queue registers (L4 filter check and
allocation), macro input pins (SRAM inputs), and paths from or to a port.
The rest are named by their unit. No port path fails.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Under -30 ps
     - WNS (ps)
     - TNS (ps)
   * - L4 filter check and allocation
     - 15
     - 7
     - -91.4
     - -629.5
   * - table read and way select
     - 104
     - 42
     - -83.5
     - -2,719.1
   * - training (``u_front.u_training``)
     - 578
     - 79
     - -80.3
     - -8,261.3
   * - lookup (``u_front.u_lookup``)
     - 240
     - 86
     - -76.9
     - -6,174.6
   * - SRAM inputs
     - 260
     - 86
     - -73.2
     - -6,198.3
   * - sequential unit
     - 125
     - 41
     - -56.6
     - -3,046.1
   * - candidate compare
     - 69
     - 11
     - -55.9
     - -1,141.3
   * - usefulness tracker
     - 64
     - 6
     - -32.5
     - -1,022.0
   * - L2 interface (a clock gate enable)
     - 1
     - 0
     - -15.4
     - -15.4
   * - record read
     - 1
     - 0
     - -5.2
     - -5.2
   * - ports
     - 0
     -
     -
     -

Delay shares of each class's worst path
---------------------------------------

Launch is the register's clock-to-output or the macro's access time (with
its 10% derate). Cells are split by flavour as RVT and LVT; the base has no
SLVT.

.. list-table::
   :header-rows: 1

   * - Class
     - Launch (ps)
     - Cells, RVT + LVT (ps)
     - Wires (ps)
     - Launch, cells, wires
   * - L4 filter check and allocation
     - 79.9
     - 240.7 + 515.0
     - 121.8
     - 8%, 79%, 13%
   * - table read and way select
     - 239.8 (SRAM)
     - 269.8 + 301.1
     - 139.2
     - 25%, 60%, 15%
   * - training
     - 66.2
     - 453.0 + 311.5
     - 70.1
     - 7%, 85%, 8%
   * - lookup
     - 92.3
     - 414.3 + 318.0
     - 93.3
     - 10%, 80%, 10%
   * - SRAM inputs
     - 107.9
     - 473.0 + 206.5
     - 83.0
     - 12%, 78%, 10%
   * - sequential unit
     - 69.2
     - 276.0 + 507.1
     - 37.5
     - 8%, 88%, 4%
   * - candidate compare
     - 89.7
     - 455.6 + 293.6
     - 57.4
     - 10%, 84%, 6%
   * - record read
     - 239.8 (SRAM)
     - 297.4 + 302.0
     - 19.1
     - 28%, 70%, 2%

What cell speed can reach
-------------------------

Cells are 60 to 88% of every worst path, and the SRAM's own access time, the
wires and the tree (launch 408 to 444 ps, capture 341 to 383 ps) cannot
change. The script swapped every cell of each worst path and its launching
register to SLVT, timed the same path again through all its pins, and then
swapped them back (the endpoint then read as before, so the extraction was
kept):

.. list-table::
   :header-rows: 1

   * - Class
     - Before (ps)
     - Same path in SLVT (ps)
     - Endpoint's worst path then (ps)
   * - L4 filter check and allocation
     - -91.4
     - +111.0 (+202.4)
     - -81.1
   * - table read and way select
     - -83.5
     - +77.7 (+161.2)
     - +8.7
   * - training
     - -80.3
     - +191.3 (+271.6)
     - -16.7
   * - SRAM inputs
     - -73.2
     - +198.7 (+272.0)
     - +92.5
   * - candidate compare
     - -55.9
     - +197.9 (+253.8)
     - +38.8

The table read keeps the least reach (+161 ps), because a quarter of its
path is the SRAM's access, yet that is twice its deficit. Every class's
deficit is at most half of what its cells can gain, so the attempts start
with Vt swaps alone, which keep every wire and touch nothing that the 4%
counts. The L4 and training endpoints are reached by many paths of nearly
equal length, so one path's swaps do not close the endpoint, and the swaps
have to work pass by pass on the next worst path. Sizing with a reroute and
useful skew at the leaves were held back for what the swaps could not close.
