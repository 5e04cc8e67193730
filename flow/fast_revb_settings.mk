# Settings of release 2.1, the 1.65 GHz grade in revision B's outline, read over the grade's
# settings (flow/fast_settings.mk) when GRADE=fast and REVISION=B.

# Port buffers
# The scan netlist of release 2.0 has an SLVT buffer on every port. The reset's stays LVT.
export LVT_PORTS = core_rst_n

# Clock tree
# Leaf buffers whose registers stay this late past the mean (ps, estimated) are resized.
export CLOCK_LEAF_LATE = 20

# Ports whose hold delay goes on the branches, off the buffer's net
export PORT_HOLD_BRANCHES = frame_sync
