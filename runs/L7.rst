L7: the rtl check again on the finished release build
======================================================

The sign-off command on this machine is still version 1.6d. Its rtl check was run once
more, alone, on the release build's finished database (route D11 after the
threshold-voltage ECO, the database of run Q9, commit 11f6be1), with
``signoff run signoff/varde_dpc.toml --only rtl -j 1`` and a folder of its own. It took
759 s and gave the result of Q9, L5 and L6:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 759 s
           fail registers: 117 of 12627 registers' next states differ from the RTL:
             u_moment_path.row_column_sum[10], u_moment_path.row_column_sum[11],
             u_moment_path.row_column_sum[12], u_moment_path.row_column_sum[13],
             u_moment_path.row_column_sum[14] and 112 more
           note: 10 registers of the RTL have no partner: u_integrator.g_unit[0].u_butterfly.operand_twiddle[2], ...
           note: 166 registers of the final netlist have no partner: _113809_, _113810_, ...

The row ``varde_dpc:rtl:registers`` stays open with its reason unchanged, and the
project's clone check (``make check-clones``) still stands in for it.
