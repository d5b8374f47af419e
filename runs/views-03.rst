.. ===========================================================================
.. views-03.rst
.. Timing views without the arcs of false ports
.. ===========================================================================

==================================================
views-03: timing views without false-port arcs
==================================================

``make views`` and ``make views-trial`` ran with the flow of commit b85fb88
on a copy of the routed 1.0 database (run route-06) in a build folder of
its own, from an export of that commit, with ``THREADS=4``. No layout stage
ran for the recorded runs, and every view, block table and comparison was
written again. The whole ``make views`` took 43 s. The physical datasheet,
section 7, describes the views and the comparison.

1. Cause
========

The timing model keeps the exceptions given with ``-from`` and drops those
given with ``-to``. The functional constraints make ``scan_out`` a false
path and the shift constraints do the same for ``mon_*``, ``apb_prdata``,
``apb_pready`` and ``apb_pslverr``, but the views of views-02 gave each of
these outputs clock-to-output arcs, so the chip's timer would have reported
paths that the block does not have. The read-back counted them as arcs in
the view only and still passed. The inputs that the modes make false with
``-from`` (``scan_in`` in the functional mode, ``llr_*``, ``cb_*`` and the
APB inputs in shift) already came out of the model without arcs.

2. Fix
======

Each view session now finds the false ports of its mode from the
``set_false_path`` lines of the mode's run-time constraints that name ports
alone after ``-from`` or ``-to``, by running their ``get_ports`` queries.
Every such port loses its timing groups and keeps its pin group, as the
reset inputs already did. A query that matches no port, a false port with
no pin in the model, and a false path of another form that ends at a port
stop the view. The block side derives the same list and refuses a table
that times a false port. The comparison fails on an arc in the view only as
it does on a missing one, lists the false ports of the mode with the arcs
that the view holds for them, and the summary table fails unless every view
passes with no arc missing and none in the view only.

The view logs read, for each corner:

.. code-block:: text

   false paths              34 ports, 34 timing groups removed
   false paths              1245 ports, 72 timing groups removed

The first line is that of the functional views (17 ``scan_in`` and 17
``scan_out`` pins), the second that of the shift views. A diff of each new
view against the same view of the 1.0 database, whose figures are those of
views-02, holds removed lines only. The block tables are the same byte for
byte, and their logs read ``0 arcs in the block`` for the false ports of
every view.

3. Arc counts
=============

The timing groups of each view and the arcs of the read-back are compared
before and after the fix in the following table. Compared counts the arcs
that both the view and the block have.

========  ==================  ===========  ===========  ==========  ======
View      Timing groups       False        Compared     View only   Result
          before, after       ports        arcs         before,
                                                        after
========  ==================  ===========  ===========  ==========  ======
func SS   2,526, 2,492        34           2,484        34, 0       pass
func TT   2,526, 2,492        34           2,484        34, 0       pass
func FF   2,526, 2,492        34           2,484        34, 0       pass
shift SS  152, 80             1,245        72           72, 0       pass
shift TT  152, 80             1,245        72           72, 0       pass
shift FF  152, 80             1,245        72           72, 0       pass
========  ==================  ===========  ===========  ==========  ======

The summary of ``views_lib.rpt`` read:

.. code-block:: text

   view         result       arcs    setup     hold      max      min    false  missing  view only
   func_ss      pass         2484     0.01     0.00     0.75    -0.31       34        0        0
   func_tt      pass         2484     0.01     0.00     0.67    -0.19       34        0        0
   func_ff      pass         2484     0.01    -0.01     0.56    -0.14       34        0        0
   shift_ss     pass           72     0.01     0.00     0.78    -0.37     1245        0        0
   shift_tt     pass           72     0.01     0.00     0.72    -0.29     1245        0        0
   shift_ff     pass           72     0.01     0.00     0.58    -0.25     1245        0        0

The worst differences of view and block are those of views-02, since no
arc that both sides time has changed. The reset wires meet their bound
with the slack of views-02, 626.9 ps at least.

4. Seen to fail
===============

The comparison of commit b85fb88 was run on the six views of the 1.0
database, with ``VIEW_CHECK_DIR`` pointing at a scratch folder. Each run
exited 1, the functional views with 34 arcs in the view only and the shift
views with 72. The func SS report read:

.. code-block:: text

   false ports                  34, 34 arcs in the view
   missing in the view          0
   in the view only             34
     scan_out[*] core_clk max   16
     scan_out[*] core_clk min   16
     scan_out[*] pclk max       1
     scan_out[*] pclk min       1
   result                       FAIL
     in the view only: scan_out[15] core_clk max, a false port

``make views-trial`` builds bad copies of two views with
``tests/cases/gen_bad_views.py``, runs the comparison on each and passes
only when each copy fails with the expected line in its report. It printed:

.. code-block:: text

   false-func func_ss    in the view only: scan_out[0] core_clk max, a false port
   false-shift shift_ss   in the view only: mon_alarm core_clk max, a false port
   removed-func func_ss    missing in the view: llr_data[5] core_clk setup

The first two copies carry the late clock-to-output group of one false
output put back from the model, which the view reads as both a max and a
min arc. The third lacks the setup group of ``llr_data[5]``. The other new
checks were made to fail by hand, as given in the following table.

=============================  ==========================================  ==========================================
Check                          Bad input                                   Result
=============================  ==========================================  ==========================================
Summary table                  func TT row with one arc in the view only   ``views: a timing view fails its
                                                                           comparison``, exit 2 from make
Block side                     functional constraints with                 ``false ports timed in the block:
                               ``unset_path_exceptions -to [get_ports      scan_out[0], ...``, exit 1
                               scan_out*]`` appended
False-port queries             ``-to [get_ports nothing_*]``               ``no port matches the false path``
\                              ``-from`` ports with ``-to`` pins           ``false path not taken into the views``
\                              ``-setup -to [get_ports mon_alarm]``        ``false path not taken into the views``
=============================  ==========================================  ==========================================

5. Not checked
==============

- A false port with no pin in the model was not produced, because every
  port of the netlist is a pin of the model. That branch ends the view
  session with a script error, which exits 1.
- False paths given only for setup, hold, rise or fall are not taken into
  the views. Those that end at a port are refused. The mode's constraints
  have none, and the hold-only false paths of the resets end inside the
  block.
- ``make views-trial`` is not part of ``make ci``, which builds no views.
- The views were read by OpenSTA alone, against a shell, and not in a chip
  netlist. ``make handoff`` was not run.
- The copy of the database needs its content stamps under the new build
  path, because the stamps of build files are named by their path. Without
  them ``make views`` in another build folder starts the layout again from
  the floorplan. A first attempt in this copy did so, with uncommitted
  floorplan changes then in the work tree, and was stopped during placement.
  The floorplan, reserve, grid, pin and scan databases of the copy were
  then restored byte for byte to those of the 1.0 stamps, and the recorded
  runs used an export of commit b85fb88.
- The other weaknesses of views-02 stand: one point of each table compared,
  an interpolation bound 0.01 ps under its tolerance, and no pulse-width
  check on the resets.
