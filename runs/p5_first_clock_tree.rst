=====================================
p5: first clock tree and global route
=====================================

RTL of the back half as in commit 46b39fb (two clock-gated output slots,
taken and outstanding tag vectors), before the changes from the second plan
review. The floorplan, grid and keep-out were those of p4. Synthesis gave
60,733 cells and the placed design 62,039. This was the first run through the
clock tree and global routing, and it was used to write those stages.

Placed timing was worse than p4's, though within the 52 ps gate::

   place: period 1041.7 ps, WNS -33.2 ps, TNS -349.5 ps; cells 62039: SLVT 0 (0.0%), LVT 14633 (23.6%), RVT 47406 (76.4%)
   place: period 1000.0 ps, WNS -74.9 ps, TNS -4295.2 ps
   -33.2   14   u_front.u_lookup.fetch_line[14]$_DFF_P_/QN   u_front.u_training.g_step_group[1].target[0][30]$_DFFE_PP_/D

The worst paths are the discontinuity buffer's write. The step decision
compares the block's line with its predecessor (a 42-bit successor test), and
its result selects the data of 16 entries of 42 bits, so it passes two buffers
of 36 and 9 loads. The filter's pending count came next (-20 ps). Both were
left to timing repair after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WHS at FF
     - Cells
     - Note
   * - placed
     - -33.2 ps
     - not timed
     - 62,039
     - ideal clocks
   * - clock tree
     - +2.2 ps
     - +8.9 ps
     - 69,984
     - 6,310 hold buffers, 1,566 clock buffers; insertion 399 ps
   * - global route
     - -3.9 ps
     - +8.3 ps
     - 71,171
     - 0 overflow, 929 mm of wire

After global routing the one setup miss was ``rst_n`` to the synchronizer's
first stage. Its input delay counted from the mean clock arrival (464.5 ps
after the tree), while its ``set_max_delay -ignore_clock_latency`` of one
period gave the capture side no latency, so only about 56 ps were left for
the input buffer and wire, and no repair could help. The bound is now two
periods in both modes, with the reason in the SDC.

Detailed routing left 24,011 markers after the first iteration and 4,736
after the second, mostly M2 end-of-line spacing. It was stopped in the third
iteration so that run p6 could have the cores, and p5 has no routed database.
The stages written on it (clock tree with the SRAM clock pins hung on the
register tree and balanced, global route with repair and a second balance)
were used unchanged by p6.
