First placement
===============

The first placement of the D = 96 netlist (``make place``, eight threads,
about 45 s) missed by far more than synthesis had estimated::

    worst slack max -186.98
    tns max -7589.34
    worst slack min 10.71

97 endpoints failed: 87 in the two line buffers, 8 in the left census,
one in stream control and one in the RL array. The worst ten all start at
``u_stream.s_x[4]`` and pass about 12 logic levels before they end in
``u_lb_right.write_mem[1]``, ``u_lb_left.row_in_frame[*]`` and
``u_lb_*.mem_addr[7]``. The line buffer compares the 13-bit column of the
entering position against row and word boundaries and uses the result in
the same cycle to choose the memory, its address and the row flags. The
census's centre-column compare is second at -47 ps.

The same netlist in an outline 0.2% smaller placed at -54.6 ps, so the
result also swings with placement. A timing repair in a scratch run took
-187 ps to -32 ps, but the cause is in the RTL, which is where it is
fixed: the column decisions are made one position early in registers.

The trial global route after placement reported no overflow, and the
early sign-off run on the placed DEF passed its constraint, exception and
tap checks.
