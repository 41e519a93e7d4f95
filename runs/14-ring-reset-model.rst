==============================================
14: Ring reset against the staged update copy
==============================================

The interface specification now lets the host assert ``ring_rst_n`` at any
time. The core stages the update (``config_stage`` at edge ``T``, each slice's
``work_stage`` at ``T+2``), checks its synchronized views of the request and
of ``ring_live`` for ``CONFIG_SETTLE = 8`` cycles, and then applies the
update with ``ctl_apply`` or discards it. We rebuilt the ring handshake model
around that sequence (commit 859e8a7) to check that a ring reset or a core
reset at any step leaves the top and every slice on one whole configuration.
The model's README describes what it holds and checks.

``make model`` and ``make model-variants`` on commit 859e8a7, four threads for
the first and one for each variant:

.. code-block:: text

   model ring_handshake
     No error found.
     950132 states, 4668042 rules fired in 67s.
   cover "ring reset lands on the top's copy" hit 115812 times
   cover "ring reset lands on the slice's copy" hit 35264 times
   cover "staged update about to be discarded" hit 155208 times
   cover "ring reset in the settle time, update still applied" hit 7712 times
   cover "update applied while the ring is reset" hit 10440 times
   cover "carrier starts on the reset defaults with the ring reset" hit 17304 times

   model ring_handshake variants
     CONFIG_SETTLE 1: applied configuration was not offered by the ring
     CONFIG_SETTLE 5: no working configuration is corrupt
     RING_RESET_CORE_STEPS 4: ring_upd writes a shadow that a slice may copy
     CORE_RESET_RING_STEPS 2: snapshot rewritten while the ring may load it
     CORE_CLEAR_STEPS 2: carrier runs on the reset defaults
     FIRST_CARRIER_WAITS false: carrier runs on the reset defaults
     RELOAD_CLEARS_ON_REQUEST true: carrier runs on the reset defaults

The whole ``make model`` took 79 s including the two compilations, and the
variants 88 s. The specification as written passes. The settle time of 1
cycle is the check's seen-to-fail case. The core stages the defaults on a
stale view of a request that a ring reset has just cleared and applies them
in the next cycle, a configuration the host never wrote.

.. list-table::
   :header-rows: 1

   * - Model
     - Copy
     - Ring reset during an update
     - States
     - Time (4 threads)
   * - before
     - straight into the working registers
     - excluded by a host rule
     - 264,240
     - 30 s
   * - now
     - staged, checked for 8 cycles, applied
     - at any step, corrupt copies
     - 950,132
     - 67 s

A few more runs, from copies of the model in the build folder, size the
margins:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``CONFIG_SETTLE`` 6
     - no error, 680,648 states, 58 s
   * - an update is applied after the reset reached the top node before
       edge ``T+5``
     - never (no error, 2,546,540 states, 228 s)
   * - the same before edge ``T+6``
     - happens at once
   * - reload cleared on a request seen after the bank clear
     - no error, 1,032,500 states, 72 s

Nothing in the specifications needs to change for the invariant, but three
statements are looser than the model:

- The block specification (Configuration copy across a ring reset) says that
  eight cycles leave three cycles of margin. Six is the least that passes,
  so the margin is two. The synchronizer shows the reset at ``T+5`` at the
  latest, and the sticky flag samples that output one edge later.
- The interface specification (Ring reset alone) says that a reset asserted
  up to the last check before ``ctl_apply`` is discarded. A
  reset that reaches the top node in the last three cycles before the
  decision may still be applied. Its copies were taken before the reset, so
  the result is the whole new configuration, but the text should say that
  the discard is sure only for a reset asserted at least three cycles before
  ``ctl_apply``, and that later ones may go either way.
- A ring reset of 4 core cycles fails, so the stated minimum of more than 5
  core cycles has no spare cycle in the model. The real ring's first edge
  after a reset comes at least two ``ring_clk`` periods after the
  assertion, which the model does not take as margin.

The ``top_ring`` RTL, which does not stage yet, clears its reload request
whenever it sees the request, also during the bank clear. The model finds
that this lets the first carrier after a core reset run on the defaults while
the shadows hold another configuration. The reload must stay high until a
configuration is applied after the core reset, or clear only on a request
seen after the bank clear.

The model leaves out the shift registers, the status contents, ``upd_lost``,
test mode and the clock ratio. Its ring steps come at any time, which is
pessimistic except for the reset spans, which it counts. A core reset reaches
every register at once, and the ring takes no step while its reset is still
travelling to the nodes. One slice stands for all four. The RTL was not
checked against the model.
