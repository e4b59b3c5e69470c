=============================================
p1 and p2: first synthesis and first placement
=============================================

The first full RTL (FILTER_ENTRIES 32) went through ORFS synthesis and the
project's own stages to a placed, scan-stitched database.

Synthesis gave 74,670 cells, 67,486 without buffers and ties, against the
plan's estimate of about 50,000. The plan sets FILTER_ENTRIES from this count,
to the value in 24 to 40 that comes nearest 50,000 cells, which is 24. The back
half alone (filter, queue, tracker) was 34,111 cells in a separate synthesis,
and each filter and queue entry flop carried a hold multiplexer, since ASAP7
has no enable flop.

Placed timing at 1.0 ns in p1 (the 960 MHz report was not kept)::

   WNS -303.1 ps, TNS -665386.1 ps
   -303.1   23   u_filter.candidate[148]$_DFF_P_/QN   u_queue.g_group[1].group_entry[0][106]$_DFFE_PP_/D
   -292.0   24   u_filter.candidate[148]$_DFF_P_/QN   u_filter.overwrite[13]$_SDFF_PN0_/D
   cells 78038: SLVT 0 (0.0%), LVT 18086 (23.2%), RVT 59952 (76.8%)

p2, with the front-end fixes that the bench called for, was worse (-455.8 ps
at 960 MHz, -497.5 ps at 1.0 GHz), and every one of its worst paths was the
same L4 cone. Global placement took 1,301 s.

Diagnosis. The path ran from the candidate register through the filter
compare, the duplicate check and the admission prefix count into the data
select of every queue entry. Each entry's data select waited for the admission
result, and the candidate data fanned out to all 32 entries through it, about
11 buffers on the path. That is the case the plan foresaw for L4.

Fix, taken into p3. L4 ends at the admission decision, which is held in four
pending registers. The queue and filter rings are written from them at L5,
ranked from registered state. Each candidate is also compared with the pending
lines, and the filter entries they will overwrite are left out, so the check
stays exact. The request moves to L6, so a table hit takes 6 cycles, within
the limit of 7. Each filter and queue entry gets its own clock gate, whose
enable comes from the pending registers, which removes the hold multiplexers.
FILTER_ENTRIES becomes 24.

Not checked in these runs: hold, routing, and the placed picture.
