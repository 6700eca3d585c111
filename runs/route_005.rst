Route 005: the committed flow routed
====================================

The run
-------

``make route`` on Global route 007 (Placement 006, Clock tree 004, hold
repaired to 15 ps and slew to 84 ps at global route), on the route
stage's 12 threads, after 6.5 minutes of pin access.

::

   Number of violations = 24814.   elapsed time = 00:27:51
   Number of violations = 3506.    elapsed time = 00:30:38
   Number of violations = 2518.    elapsed time = 00:17:39
   Number of violations = 153.     elapsed time = 00:11:27
   Number of violations = 3.       elapsed time = 00:02:13
   Number of violations = 0.       elapsed time = 00:00:06
   cpu time = 16:10:58, elapsed time = 01:30:00, memory = 28543.11 (MB), peak = 32711.45 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 004
     - Route 005
   * - Violations by pass
     - 25,839, 3,648, 2,585, 162, 13, 0
     - 24,814, 3,506, 2,518, 153, 3, 0
   * - Pin access, router
     - 7.5 min, 113 min
     - 6.5 min, 90 min
   * - Peak memory
     - 33.9 GB
     - 32.7 GB
   * - Hold cells in the layout
     - 6,232
     - 7,210

The route converged in one run although global route left 103 fill
windows over 75% against Route 004's 96, with 1,900 more cells.
