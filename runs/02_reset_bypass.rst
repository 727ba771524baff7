Reset bypass
============

With three lanes and the line buffer's ``pix_ready`` closed by a reset copy of
its own, the worst placed path was still a reset pin (run 3)::

  worst slack -305.8 ps, total negative -153316.4 ps, 2232 failing endpoints
  -298.1  rst_n -> u_outfifo.write_pointer[2]/D
  -244.8  rst_n -> u_linebuf.g_row[0].u_pair.u_reader_a_left.next_valid/D

The scan bypass of the reset synchroniser was written first as ``?:`` and then
as AND-OR. Synthesis mapped both to a gate with a consensus term
(``rst_n | held``), which keeps the output defined when the select is unknown.
That term is a path from the pin to every register of the domain which case
analysis on ``scan_mode`` cannot cut, so the functional mode timed ``rst_n``
into the whole datapath, and the sign-off crossing check read it as a raw reset
reaching logic.

The bypass is now built from instantiated kit cells (an inverter and an AO22),
which synthesis keeps. In the next run (run 6) the pin reaches only the first
synchroniser stage and the bypass cells. The same change split the third
register stage into one copy for the logic and one next to each handshake port,
so the port paths (``pix_ready``, ``res_valid``) no longer hang on the domain's
reset tree.

The synthesis tool applies case analysis only at the pin it is set on, so its
own estimate still counts the bypass cells' other input. That is a constraint of
the flow, handled in the flow's own SDC.
