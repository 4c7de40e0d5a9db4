Partition trial placement
=========================

The partition was taken through global routing at ``QUERY_DEPTH`` 4 first,
then again at the chosen depth of 3, with the clock at 8.695 ns from the
start, both corners loaded, scan flops in place and four chains stitched by
location.

Routing across the pool
-----------------------

The first global routes at depth 4 overflowed badly::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total overflow 3875, then 1434 after the first changes

The pool memory blocks Metal1 to Metal4 over most of the partition's width,
and Metal5 runs only east to west, so every net between the walker channel and
the ingress band must pass through the gap east of the pool. Four changes
removed the overflow: scan chains stitched by location (the stock order
crossed the pool hundreds of times), the free height split 25% to the walker
channel and 75% to the ingress band with a placement density of 0.70, each
memory's pin edge set 0.8 um inside a 7.2 um routing tile, and a hook before
global routing that puts a buffer in the gap on each of the 77 nets that
cross. Overflow was then 0 at depth 4 and stayed 0 at depth 3.

Depth 3
-------

At depth 3 the macro placer refused the 52% outline (``MPL-0065: The movable
cells do not fit in the macro placement area``), because its fit test counts
the memory halos on top of the floorplan's own blockages around them. Both
memories are locked by the floorplan hook, so the macro placer is now skipped.

The die is 922.0 x 922.0 um, at 52.4% when it is sized from the synthesized
netlist and 55.2% once scan flops and tie cells are in. The worst paths at
placement, before any setup repair and with an ideal clock, all run from the
buffer's head selector through the key multiplexers::

    u_bucket_ram.u_macro/A_ADDR[6]        8.88   12.26   -3.38 (VIOLATED)
    u_walker.access_key_q[6]$_DFFE_PP_/D  8.06   11.37   -3.30 (VIOLATED)

The flow's repair after the clock tree met them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS, ns
     - Hold WNS slow, ns
     - Hold WNS fast, ns
     - Utilization
   * - placement
     - -3.381
     - -0.613
     - -0.254
     - 56.8%
   * - clock tree and repair
     - +0.043
     - +0.058
     - +0.050
     -
   * - global route
     - +0.004
     - +0.051
     - +0.012
     - 60.2%

After global routing the partition holds 13,218 cells, of which 2,608 are
buffers and delay cells, and 1,343 flops. Global route overflow is 0, with
Metal2 at 49% and Metal3 at 45% of their resources. The setup margin of 4 ps
is thin, so the key path is the first to watch when the layout changes.
Detailed routing, the clock insertion delay and the static drop were not run
in this record.
