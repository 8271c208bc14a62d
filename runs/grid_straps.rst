grid_straps
===========

The first global route at five CPGs a stage (build/lead, the placement of
placement_5cpg before the scan stitch, clock tree built by the stock step)
failed with an overflow of 25,245 tracks, almost all vertical::

   Metal2   225610   100912   44.73%   0 / 15 / 12591
   Metal4   631882   175348   27.75%   0 /  8 / 12503
   Total   2225959   696264   31.28%   5 / 23 / 25245

The congestion report, binned into 200 x 100 um tiles, showed the vertical
overflow spread over the whole core at a similar level, not gathered at the
channels of the centre line. The usage of the vertical layers was below half,
so the capacity was lost to something regular. The core grid had horizontal
Metal5 straps every 158.76 um, each laid over a Metal1 rail of its own net and
joined to it along its whole length. Their via stacks block Metal2 to Metal4
under the strap, so each strap was a wall that vertical wires could cross only
between the vias.

The core's Metal5 straps were removed, leaving the rails joined to the
TopMetal1 straps, and the same flow was run again on the same netlist
(build/lead2):

=================  ==================  ==================
figure             with core Metal5    without
=================  ==================  ==================
overflow, tracks   25,245              4,584
Metal2 overflow    12,591              3,784
Metal4 overflow    12,503              741
placement WNS      +0.208 ns           +0.330 ns
=================  ==================  ==================

The later runs keep this grid. Its static drop is in runs/signoff_first.rst.
The Metal2 overflow that remains is counted against the capacity left by the
global router's layer adjustment of 0.65 on Metal2, and the detailed router
cleared it (runs/route_first.rst).
