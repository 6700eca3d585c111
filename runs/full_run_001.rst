Full run 001: make signoff from a clean checkout, stopped in detailed route
==========================================================================

The run
-------

A clean clone of commit 62a300f in its own folder, with an empty build
folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release`` on
the 15-core, 48 GB machine, timed by ``/usr/bin/time -v`` with the used
memory sampled every 20 seconds. At that commit ``make signoff`` builds and
signs off the first two steppings. The machine was shared with the third
stepping's edit runs and with bench builds, so the stage times are longer
than on an idle machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Started
     - Wall time
   * - synthesis
     - 19:26:52
     - 2 min 4 s
   * - floorplan
     - 19:28:56
     - 2 min 40 s
   * - scan flops
     - 19:31:36
     - 43 s
   * - global placement
     - 19:32:19
     - 1 min 30 s
   * - placement
     - 19:33:49
     - 7 min 14 s
   * - scan stitch
     - 19:41:03
     - 40 s
   * - clock tree
     - 19:41:43
     - 8 min 11 s
   * - global route and repair
     - 19:49:54
     - 25 min 4 s
   * - detailed route
     - 20:14:58
     - stopped after 54 min 15 s, 8 min 45 s of it paused

The netlist, the placed, stitched, clock-tree and globally routed
databases and the chain list of this clean build are byte for byte those
of the build that Route 005 and Sign-off 006 came from (SHA-256 compared).

What stopped it
---------------

The third stepping's first detailed route was started beside it, with the
clean run paused at 7.4 GB from 20:30:37 to 20:39:22. That route was killed
by the kernel for memory at 24.4 GB, with the paused run and about 15 GB of
bench compiles alive. At 21:09, 54 minutes into the first stepping's
detailed route (iteration 0 at 90%, 27.2 GB), the clean run was stopped,
because two detailed routes of about 31 GB each cannot share the machine
and the third stepping's routes could not wait the hour and more left. The
used memory of the machine peaked at 43.6 GB (20:47, with the bench
compiles). The rest of the run (detailed route, the routed ECO, the second
stepping and both sign-off runs) was not timed in this run.
