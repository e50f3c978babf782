Timing exceptions
=================

The top ``iwerne_cabac`` runs on two asynchronous clocks, ``core_clk`` and
``fabric_clk``. Only the AHB bridge ``cabac_ahb_bridge`` crosses between
them, by the handshake and reset synchronizers that the plan describes
("Iwerne-CABAC plan", section Clocking and resets). Every other path is
timed as a single-clock path, so a new path between the clocks shows up as
a violation instead of being excepted.

The constraints of the top are written for the three modes of the plan.
``func_enh_off`` reads the ``func`` file and closes the clamps. The
partition ``cabac_enh`` has one clock and no exceptions in either of its
modes.

Each exception below is a ``set_max_delay`` to the period of the capturing
clock and a ``set_false_path -hold`` on the same start and end points.
Between the clocks the bound ignores clock latency. Start and end points
are named by their registers in the routed netlist, so that no exception
covers more than the handshake. The counts are timing endpoints in the
routed top of the frozen RTL (run record "Power grid, RTL freeze and
outline"), found by timing each mode without the exceptions, and
they agree with the coverage that sign-off records for each exception.

Functional modes
----------------

The counts are the same in ``func`` and ``func_enh_off``.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - bound
     - reason
   * - ``core_rst_n``, ``fabric_rst_n``
     - RESETN of both flops of each reset synchronizer, D of
       ``u_bridge.u_core_reset_sync.meta``
     - 5
     - 1.122 ns
     - Release is asynchronous to both clocks and is resolved by the
       two-flop synchronizers. With ``test_mode`` low the ports reach
       nothing else.
   * - ``u_bridge.request``
     - ``u_regs.u_request_sync.meta``
     - 1
     - 1.122 ns
     - Level into the core's synchronizer, held until the core
       acknowledges it.
   * - ``u_bridge.request_address``, ``request_write``, ``request_wdata``
       (14 flops)
     - ``u_regs`` response (33), control (4), error (51) and counter (192)
       registers, and the six counter clock gates
     - 286
     - 1.122 ns
     - Loaded only when a request starts, which waits until the previous
       request has fallen at both ends, and read only while the core's
       synchronizer shows the request high.
   * - ``u_regs.acknowledge``, ``engaged``, ``not_ready``
     - ``meta`` of ``u_ack_sync``, ``u_engaged_sync``, ``u_core_sync`` in
       the bridge
     - 3
     - 2.5 ns
     - Levels into the bridge's synchronizers, held until the bridge has
       answered them.
   * - ``u_regs.response_rdata``, ``response_error`` (33 flops)
     - ``u_bridge.hrdata`` (32), ``hreadyout``, ``hresp``, ``request``,
       ``settle`` (3)
     - 38
     - 2.5 ns
     - Loaded with the acknowledge and stable until the request falls. The
       bridge reads them only once its synchronizer shows the acknowledge.
       ``response_error`` also ends the transfer, so it reaches the state
       flops beside ``hrdata``.

In all 333 endpoints are excepted in each functional mode.

Scan shift
----------

In test mode the multiplexer of each ``cabac_reset_sync`` passes its port
straight to the registers, so ``core_rst_n`` and ``fabric_rst_n`` reach
3,132 endpoints in shift. We time these as data, with the budget of every
other port in shift (0 to 2 ns against the mean clock arrival). Hold is then
met on all 3,128 data endpoints at every corner, the worst by 34 ps at FF
(``u_regs.response_rdata[14]``). Only the synchronizers' own flops keep
an exception. They are off the chains and their output is not selected in
test mode, so their state in shift reaches no register. Their removal check would fail by up to 41 ps at FF.
Release 1.1 takes the reset off the 33 response registers of ``u_regs``,
so they are no longer among these endpoints. The counts and the worst hold
endpoint above are those of the release 1.0 top and were not timed again;
sign-off's slack check covers the shift mode of the new top (run 15).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - bound
     - reason
   * - ``core_rst_n``, ``fabric_rst_n``
     - RESETN of both flops of each reset synchronizer
     - 4
     - 10 ns
     - Off the chains and bypassed in test mode.
   * - ``u_bridge.request``
     - ``u_regs.u_request_sync.meta``
     - 1
     - 10 ns
     - As in the functional modes.
   * - ``u_bridge.request_address``, ``request_write``, ``request_wdata``
     - the same ``u_regs`` registers and clock gates as in the functional
       modes
     - 286
     - 10 ns
     - As in the functional modes.
   * - ``u_regs.acknowledge``, ``engaged``, ``not_ready``
     - the bridge's three synchronizers
     - 3
     - 10 ns
     - As in the functional modes.
   * - ``u_regs.response_rdata``, ``response_error``
     - ``u_bridge.hrdata``, ``hreadyout``, ``hresp``, ``request``,
       ``settle``
     - 38
     - 10 ns
     - As in the functional modes.

In all 332 endpoints are excepted in shift.

Sign-off counts each excepted endpoint once for setup and once for hold, so
the three modes of the top give 1,996 excepted endpoints.

Four-engine derivative
----------------------

The derivative's constraints (``constraints/*_x4_*.sdc``) are the ones
above, with scan chains 1 to 25 on the core clock, since the partition's
twelve chains pass through the top as chains 14 to 25. The partition's
files are unchanged. The exceptions name the same registers, but the
register file holds the enables, error registers, counters and counter
clock gates of four engines, so the request's address and write data reach
more endpoints. The counts below were found on the routed top of the
frozen four-engine outline.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - three engines
     - four engines
   * - ``core_rst_n``, ``fabric_rst_n``
     - the reset synchronizers (and in the functional modes the bridge's
       ``meta``)
     - 5, in shift 4
     - 5, in shift 4
   * - ``u_bridge.request``
     - ``u_regs.u_request_sync.meta``
     - 1
     - 1
   * - ``u_bridge.request_address``, ``request_write``, ``request_wdata``
     - ``u_regs`` response, control, error and counter registers and the
       counter clock gates
     - 286
     - 371 (33, 6, 68, 256 and 8)
   * - ``u_regs.acknowledge``, ``engaged``, ``not_ready``
     - the bridge's three synchronizers
     - 3
     - 3
   * - ``u_regs.response_rdata``, ``response_error``
     - ``u_bridge.hrdata``, ``hreadyout``, ``hresp``, ``request``,
       ``settle``
     - 38
     - 38

In all 418 endpoints are excepted in each functional mode and 417 in
shift, so sign-off counts 2,506 excepted endpoints over the three modes of
the four-engine top.
