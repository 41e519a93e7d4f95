=======================================================
03: Placed-database check finds unsupplied scan cells
=======================================================

The check of the placed slice (every mode's SDC, macros, supply pins), on the
3_place database of run 02, failed on its first run in both modes:

.. code-block:: text

   FAULT supply pin scan_in_buffer_0/VDD is not connected
   FAULT supply pin scan_lockup_1_0/VDD is not connected
   FAULT supply pin scan_lockup_tie_1_0/VDD is not connected
   ...
   checked 41414 supply pins
   PLACED CHECK FAIL: 8 faults

The constraints of both modes were clean (no unconstrained endpoint and no
unmatched object). The four cells that scan stitching creates after global
placement (two ``scan_in`` buffers, the lockup latch and its tie cell) were
added after the flow's last ``global_connect``. The global placement hook now
runs ``global_connect`` after stitching. This also shows the check failing on
a real fault.
