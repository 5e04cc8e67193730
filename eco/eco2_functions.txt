# Functions that the patch takes from nets of the release 1.2 netlist, each proved by truth table
# on both revisions. reg("...") is a register's value by its RTL name, port("...") an input port,
# word("...", bits, value) a decode of a register bus.
release_wait_n = ~reg("u_cfg_sync.release_wait")
acknowledge = reg("u_cfg_sync.u_acknowledge_sync.q")
held_synced_n = ~reg("u_cfg_sync.u_held_sync.q")
start = (reg("u_regs.commit") | reg("u_cfg_sync.remembered")) & ((~reg("u_cfg_sync.request") & ~reg("u_cfg_sync.release_wait") & ~reg("u_cfg_sync.u_acknowledge_sync.q")) | (reg("u_cfg_sync.release_wait") & ~reg("u_cfg_sync.u_acknowledge_sync.q") & reg("u_cfg_sync.u_held_sync.q")))
write_ctrl = reg("u_regs.data_write") & word("u_regs.data_word", 10, 0)
data_write_n = ~reg("u_regs.data_write")
data_read_n = ~reg("u_regs.data_read")
word_ctrl = word("u_regs.data_word", 10, 0)
word_irq_status = word("u_regs.data_word", 10, 5)
hwdata1 = port("hwdata[1]")
hwdata4 = port("hwdata[4]")
reset_n = port("hresetn")
