Sign-off 4: reset flags and the third full run
==============================================

Reset flags of the result port
------------------------------

The four-state reset check (``check-reset-x``) on the synthesized netlists
failed in every checked cycle::

  reset_x: FAIL 400 of 400 cycles with an unknown control output

The unknown outputs were ``res_last`` and ``res_rate_valid``. Both are read
from the merge's two result entries, and only the entries' valid bits had a
reset, so the two flags stayed unknown until the first result was written.
We now reset the two flag bits of each entry with the valid bits (four
registers, RTL change after the freeze, reason this failing check). The data,
channel and element fields keep no reset, since they are read only while
``res_valid`` is 1.

On the synthesized netlists of the change (rx-2) the check passes::

  reset_x: before the first clock edge, unknown: res_last res_rate_valid ring_out
  reset_x: PASS no control output unknown in 400 cycles from 32 cycles after reset

The merge's unit testbench passes unchanged (32,366 results in 1,082 passes).
The top bench runs in sign-off's bench check, in CI and in the full run below.
