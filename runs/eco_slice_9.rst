The late change with eco_slice_6's scripts on the rebuilt partition: the edge stage fails
=========================================================================================

Run ``eco_slice_9`` ran ``make eco-route`` at commit 6daac3e, whose ``eco/`` folder is that of a0e654f (the scripts
and 8 threads of eco_slice_6), on the partition of run rebuild_1, with nothing else running beside it after the first
hour. It was meant to time the late change on this machine and to show that it gives eco_slice_6's database again.

Stage times::

    eco_patch 82 s, eco_route 1,870 s, eco_route_rcx 13 s, eco_repair 2,217 s, eco_repair_rcx 13 s,
    eco_trim 2,051 s, eco_edge 1,732 s (failed)

What it gave
------------

The patch proved all 14,154 ends of the patched database equal to the patched synthesis and left 8,739 nets to route
again, as before. The repair read -207.5 ps at SS extracted and -89.4 ps on global routes (margin 65 ps) and reached
+18.1 ps on global routes; the trim read -45.4 ps on the repair's extraction, changed 87 cells and reached +20.5 ps
before its reroute. Its reroute was clean, and it left the same ten nets outside the frozen wire box as eco_slice_6,
with the same box (y 0.373 to 104.009 um).

The edge stage then failed. Its first detailed route stopped with DRT-1231 (the scan-enable pin of a queue register
in port 0, bank 0 had no access point); the stage destroyed the wires of that cell's five nets, one of them a gated
clock's leaf net, and routed again. That route went from 990 violations after its first pass to 204 after its
fourteenth and kept 204 through all 64 passes (152 metal spacing, 44 shorts, 6 end-of-line keep-outs, one cut short
and one cut spacing)::

    Error: edge.tcl, 159 eco_edge: detailed route left 204 violations, see reports/eco_edge_drc.rpt

What that means
---------------

The late change's database does not rebuild as eco_slice_6's on this machine. The trim of eco_slice_5 (which
eco_slice_6 kept) changed 65 cells and reached +20.1 ps; this one changed 87 and reached +20.5 ps, so the stages
already differ before the edge stage, at the same scripts, thread count and frozen partition (whose final database,
netlist and views rebuilt with the same reports and pictures in rebuild_1). Where they first differ was not found:
eco_slice_6's logs and databases were on the earlier machine and are gone, and the records hold only the figures
quoted here. The violations were not examined, and no fix was tried in this session.

The signed-off late change (eco_slice_6, judged by signoff_11 and signoff_12) therefore stands only as recorded; the
README and the release notes say that ``make eco-route`` did not rebuild it here.
