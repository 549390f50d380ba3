Run 08: timing exceptions, what each covers and why
===================================================

Sign-off's run 07 counts 10 timing exceptions in the modes ``func`` and
``shift``, covering 27,342 endpoints in all. Six are in
``constraints/common.sdc`` and bound the asynchronous core reset and the two
clock crossings. Four are the case analysis that defines each mode. We
measured what each of them applies to on run 07's final netlist, found that
the reset bound reaches every core register in shift mode, and narrowed it
to the ends that its reason names.

Exceptions
----------

Endpoints are counted at SS on run 07's final netlist and extraction. A count
gives the endpoints reached by paths that the exception applies to, then (in
parentheses) those whose worst path is such a path. Line numbers before the
change are those of commit 092ab41; after it, the reset lines are 52 and 54
and the crossing lines 75, 76, 78 and 79.

.. list-table::
   :header-rows: 1

   * - exception
     - file:line
     - command
     - func, before / after
     - shift, before / after
     - reason
     - proof or assertion
   * - reset bound
     - common.sdc:47
     - ``set_max_delay -ignore_clock_latency`` of one core period from
       ``rst_core_n`` (after: ``-to`` the synchronizers' ``RESETN``, the
       front end's core-state synchronizer and ``fb_ready``, ``gnt_valid``)
     - 3 (3) / 2 (2)
     - 11,763 (811) / 8 (8)
     - asynchronous input into two-flop synchronizers, whose output also
       gates the ready and valid outputs as it asserts (specification,
       Resets)
     - not inside a clock; no bench assertion on its timing
   * - reset hold cut
     - common.sdc:49
     - ``set_false_path -hold`` from ``rst_core_n`` (after: ``-to`` the same
       ends)
     - 0 / 0
     - 0 / 0
     - an asynchronous input has no hold relation to a clock
     - not inside a clock
   * - fabric to core bound
     - common.sdc:70
     - ``set_max_delay -ignore_clock_latency`` of one core period from
       ``clk_fabric`` to ``clk_core``
     - 919 (169) / unchanged
     - 1 (1) / unchanged
     - request synchronizer and the address, write flag and write data held
       under the handshake (specification, Clocks)
     - between clocks; no assertion checks that the held bus stays stable
       while ``req`` is high
   * - core to fabric bound
     - common.sdc:71
     - the same from ``clk_core`` to ``clk_fabric``
     - 34 (34) / unchanged
     - 1 (1) / unchanged
     - acknowledge and core reset state through synchronizers, read data
       held under the handshake
     - between clocks; as above for the read data
   * - fabric to core hold cut
     - common.sdc:73
     - ``set_false_path -hold`` from ``clk_fabric`` to ``clk_core``
     - 919 (919) / unchanged
     - 1 (1) / unchanged
     - asynchronous clocks
     - between clocks
   * - core to fabric hold cut
     - common.sdc:74
     - ``set_false_path -hold`` from ``clk_core`` to ``clk_fabric``
     - 34 (2) / unchanged
     - 1 (1) / unchanged
     - asynchronous clocks
     - between clocks
   * - functional mode, scan shift off
     - func.sdc:15
     - ``set_case_analysis 0`` on ``scan_en``
     - 10,873 with line 16 / unchanged
     - (not in this mode)
     - functional mode (integration notes, Test)
     - the bench ties ``scan_en`` to 0; no assertion on the pin
   * - functional mode, bypass off
     - func.sdc:16
     - ``set_case_analysis 0`` on ``scan_mode``
     - counted with line 15
     - (not in this mode)
     - functional mode: reset synchronizers in the path
     - the bench holds ``scan_mode`` at 0 outside its scan bypass case,
       which checks that the bypass leaves reset two edges earlier
   * - shift mode, scan shift on
     - shift.sdc:16
     - ``set_case_analysis 1`` on ``scan_en``
     - (not in this mode)
     - 6,697 with line 17 / unchanged
     - shift mode (integration notes, Test)
     - the scan shift runs of the final netlist shift with it at 1
   * - shift mode, bypass on
     - shift.sdc:17
     - ``set_case_analysis 1`` on ``scan_mode``
     - (not in this mode)
     - counted with line 16
     - shift mode: resets from their pins, clock gates open
     - as above

The case analysis counts are the endpoints that the timer times without the
mode's two lines and not with them (func: 46,286 against 35,413; shift:
46,286 against 39,589). They are not split between the two lines.

What was narrowed
-----------------

In shift mode ``scan_mode`` opens the reset synchronizer's bypass gate, and
the reset pin reaches the synchronous reset logic of every core register.
The bound of one core period then applied to 11,763 endpoints, 811 of which
had it as their worst path. They are the data pins of 11,756 scan flops,
the two clear pins and five output ports. ``scan_en`` = 1 turns the data
checks of the scan flops off, so for all of them but the front end's
core-state synchronizer the bound was their only constraint in that mode.
Its comment names only the wire to the synchronizer and the port gates, so
the bound and its hold cut now name those ends:

- ``u_core_reset_sync.stage*/RESETN``, the two clear pins;
- ``u_ahb_slave.u_core_ready_sync.stage1*/D``, which takes the core's reset
  state into the fabric domain and in shift mode sees the pin through the
  bypass;
- ``fb_ready`` and ``gnt_valid[*]``, whose gates take the synchronizer's
  output beside the pins.

In functional mode the bound loses one end, the reset input of the bypass
gate itself (``_110778_/B`` in run 07's netlist). That pin ends a path only
because ``scan_mode`` = 0 holds the gate's output at 0. We tried adding the
gate's inputs to the ends, by way of its kept output net, and dropped it: a
``-to`` on a gate input ends every path there, so in shift mode it cut the
ports off the bound, and the layout tool warned about it.

Nothing else covers more than its reason. The startpoints of the fabric to
core paths are the front end's ``address``, ``write``, ``write_data`` and
``req`` registers, and those of the core to fabric paths are
``u_bridge_core.ack``, ``u_bridge_core.read_data`` and the core reset
synchronizer's second stage, which is the crossing as the specification
describes it. The layout-only ``set_max_delay`` on the interval loop
(``layout.sdc``) is not read by sign-off, tightens rather than relaxes, and
was not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - reset bound, endpoints in func / shift
     - 3 / 11,763
     - 2 / 8
   * - endpoints timed in func / shift
     - 35,413 / 39,589
     - 35,412 / 27,834
   * - unconstrained endpoints by the timer's own check, func / shift
     - not run / 3,303
     - 0 / 3,303
   * - synthesized netlist
     - run 07's
     - byte for byte the same

The 11,755 endpoints that shift mode no longer times are those scan flop
data pins. The timer's unconstrained endpoint check (``check_timing``) finds
3,303 endpoints in shift mode both before and after, the first of them the
AHB read data outputs, and none in functional mode after the change. We
compared the counts, not the lists.

How it was measured
-------------------

``runs/08/exception_cover.tcl`` runs in the open static timer (``sta``, one
thread) on ``6_final.v`` and ``6_final.spef`` of run 07 with the SS
libraries of the flow's slow corner, in one session for each mode and set of
constraints (``MODE``, ``SDC``, ``NETLIST``, ``SPEF``, ``LIBS``). For each
exception it finds the worst path to every endpoint among the paths that the
exception's ``-from`` and ``-to`` select, keeps those that are path delay
ends for a ``set_max_delay``, and then asks whether the endpoint's own worst
path is one of them. A ``-hold`` false path removes its paths, so it is
counted in a session from a copy of the constraints without the three
``-hold`` false paths; ``rst_core_n`` has no input delay and so no hold path
at all, and its hold cut covers nothing in the timer. With ``TIMED=1`` the
script also counts the endpoints that have a timed path, which gives the
case analysis counts from copies without the ``set_case_analysis`` lines.
The outputs are in ``runs/08/``.

Our counts agree with sign-off's for functional mode. In shift mode sign-off
counts 919 and 33 endpoints for the crossings, where the timer with the
mode's case analysis finds only the first stages of the two synchronizers.
Without case analysis we count 919 and 34, so sign-off's count appears not to
drop the checks that ``scan_en`` turns off. Sign-off's total of 27,342 is the
sum of its counts over both modes; with the narrowed reset lines it should
fall by about 23,500, but that has not been run.

Not checked
-----------

- Sign-off was not run on the new constraints. Its ``sdc``, ``constrained``,
  ``exceptions`` and ``record`` checks (``signoff run --only
  sdc,constrained,exceptions``, then a whole run) must pass before the change
  counts. The figure ``excepted_endpoints`` will fall and its recorded value
  will need the new one.
- The layout tool read the new layout constraints on run 07's tree database
  without a warning, but no layout was run with them.
- No bench assertion or proof covers the case analysis of either mode, or
  the stability of the held bridge buses during the handshake. The bench
  drives ``scan_en`` and ``scan_mode`` low in its functional runs, and the
  integration notes require it of the integrator.
