Own checks and their failing inputs
===================================

Each check that the project writes was run once on an input made bad on purpose, in a scratch copy,
and failed as it should. The sign-off command's own checks are not listed here.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``flow/check/floorplan_targets.tcl`` (``make check-floorplan``)
     - the peak macro moved by 60 um and turned to R0
     - 5 failures, exit 1
   * - ``flow/check/ci_checks.tcl`` (``make ci-flow``)
     - the snapshot macro on top of the mask, the average macro off the manufacturing grid, a
       ``VDDARRAY!`` pin left unconnected, and an SDC line that names no port
     - 8 failures, exit 1
   * - ``flow/check/ci_checks.tcl``, unconstrained endpoints
     - an SDC without the output delay of ``event_error``
     - ``check_setup`` failure, exit 1
   * - ``make top-check-route`` (overflow in the centre channel and margins)
     - the APB read-back pins placed beside the channel's mouth
     - 2,363 tracks over in the channel, exit 1
   * - bench, ``test=dither`` and ``test=workload``
     - the model with the dither removed
     - both runs end BENCH FAIL
   * - bench, ``test=reset_all``
     - the run without the random-start plusargs (an all-zero start)
     - BENCH FAIL, as the run requires a random start state
