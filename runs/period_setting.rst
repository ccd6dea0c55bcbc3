Core clock period as a grade setting
====================================

The functional and shift constraints read the core clock period from
``CORE_PERIOD``, which the Makefile takes from the grade's design description
and which sign-off takes from the configuration variable ``core_period``
(8.3167 ns unless the build gives the grade's). The clock, the one-period bound
on ``test_mode`` in the flow, the bounds on the reset inputs and the bounds on
the register bridge crossings in both modes take that one figure. Before, each
of them was typed as 8.3167.

Every released grade was built from a clean clone holding this change, on six
threads, and compared with its release DEF (run ``period-setting``):

.. list-table::
   :header-rows: 1

   * - grade
     - ``make eco``
     - ``make release-def-compare``
   * - ``lanes2``
     - 115 s
     - equal, ``f3d9cbd4...``
   * - ``lanes4``
     - 139 s
     - equal, ``39dab771...``
   * - ``lanes4_eco``
     - 71 s
     - equal, ``d540e36f...`` and its base
   * - ``lanes4_metal``
     - 66 s
     - equal, ``4e904929...`` and its bases
   * - ``lanes4_compact``
     - 157 s
     - equal, ``c8a507d3...``
   * - ``lanes4_lp``
     - 183 s
     - equal, ``e241c121...``

Sign-off's timing groups on the low-power grade's rebuilt layout, with no
``core_period`` given (``--only sdc,slack,exceptions,constrained,record``),
passed with the figures of release 2.1's record:

.. code-block:: text

   PASS  record       8 of 8 items passed, 0 s
   figures: period_ns=8.3167 setup_slack_ns=0.17901 hold_slack_ns=0.068936 timed_endpoints=60248 exceptions=15
   excepted_endpoints=31640 max_delays_ns=8.3167

The constraints stop with an error when ``CORE_PERIOD`` is not set, so a
script that reads them outside the build cannot fall back to a period of its
own.
