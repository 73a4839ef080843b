L6: the rtl check again under sign-off 1.6d
===========================================

The sign-off command was updated to version 1.6d, so the rtl check was run once more on
the clone stage of the flow as it stands (the same ``5_clone.odb`` as in R8, from
placement P10), with ``signoff run signoff/varde_dpc.toml --only rtl -D
layout=build/varde_dpc/5_clone`` and a folder of its own. It took 2,579 s and gave the
same result as L5:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2579 s
           fail registers: 117 of 12627 registers' next states differ from the RTL:
             u_moment_path.row_column_sum[10], u_moment_path.row_column_sum[11],
             u_moment_path.row_column_sum[12], u_moment_path.row_column_sum[13],
             u_moment_path.row_column_sum[14] and 112 more
           note: 10 registers of the RTL have no partner: ...
           note: 166 registers of the final netlist have no partner: _113809_, ...

The registers named, the ten RTL registers without a partner and the 166 netlist
registers without one are those of L5. The row ``varde_dpc:rtl:registers`` stays, with
this run added, and the clone check still stands in for it.
