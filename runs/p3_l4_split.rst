================================
p3: L4 split at the admission
================================

RTL with the change described in ``p1_first_placement.rst``. Synthesis gave
63,877 cells (58,040 without buffers and ties, 8,792 flops). The outline came
out at 142.56 x 285.12 um, 52.0% starting utilization, 53.3% placed.

Placed timing::

   place: period 1041.7 ps, WNS -84.6 ps, TNS -22494.9 ps; cells 66419: SLVT 0 (0.0%), LVT 16804 (25.3%), RVT 49615 (74.7%)
   place: period 1000.0 ps, WNS -110.6 ps, TNS -98391.1 ps
   -84.6    7    l2_req_ready                          u_l2.request[15]$_DFFE_PP_/D
   -80.7   10    l2_req_ready                          u_queue.queued[4]$_SDFFE_PN0P_/D
   -68.9   29    u_filter.candidate[79]$_DFF_P_/QN     u_queue.queued[3]$_SDFFE_PN0P_/D
   -63.6    9    l2_req_ready                          u_queue.head_index[3]$_SDFF_PN0_/D
   -51.4   30    u_front.u_training.event_line[66]$_DFF_P_/QN   u_front.u_training.request_source[39]$_DFF_P_/D

The L4 cone into the queue data is gone. The gate of 5% of the period
(-52 ps) is still missed by 33 ps.

Diagnosis.

* ``l2_req_ready`` arrives at 50% of the period and fans out to every bit of
  the request register's load multiplexer and to the queue's head pointer and
  count. Its port net carried 25.8 fF at 201 ps slew, because the issue logic
  was placed away from the east edge.
* The unissued count is updated in the same cycle as admission, so the L4
  cone still ends at a 6-bit adder.
* The training miss match (two events against 16 steps of 42 bits, then the
  newest step and its source) is 30 levels.

Fixes, for the next run: a two-entry output buffer whose only same-cycle use
of ``l2_req_ready`` is its read pointer and count, so the queue head and the
tags are decided from registered state; the unissued count updated from the
registered admission count; the training match split into a compare stage
and a select stage.

All floorplan and flow checks passed (flow check, floorplan targets, the
fault case, and the early sign-off run of constraints and taps). Global
placement took 1,078 s of the 26 min flow.
