# ECO 2 mapped onto spare cell types
# cell  master  pins: @function is a proved net of release 1.2, %INSTANCE/PIN the net that a
# released pin is on, any other name a net of the patch. "rewire INSTANCE/PIN net" moves a
# released pin onto a patch net.

# CFG_DONE
done_term        NOR2x1   A=@release_wait_n B=@acknowledge Y=transfer_end
held_term        NOR2x1   A=@held_synced_n B=@start Y=held_idle
set_n            NAND2x1  A=transfer_end B=held_idle Y=cfg_done_set_n
clear_data       NAND2x1  A=@word_irq_status B=@hwdata1 Y=cfg_done_clear_data_n
clear            NOR2x1   A=@data_write_n B=cfg_done_clear_data_n Y=cfg_done_clear
done_next        OAI22x1  A1=cfg_done_set_n A2=cfg_done_set_n B1=cfg_done_n B2=cfg_done_clear Y=cfg_done_next
done_reset_n     NAND2x1  A=@reset_n B=cfg_done_next Y=cfg_done_d_n
done_reset       INVx1    A=cfg_done_d_n Y=cfg_done_d
cfg_done         SDFHx1   D=cfg_done_d QN=cfg_done_n

# CFG_IRQ_EN
enable_write_n   NAND2x1  A=@write_ctrl B=@hwdata4 Y=cfg_irq_enable_write_n
enable_next      OAI22x1  A1=cfg_irq_enable_write_n A2=cfg_irq_enable_write_n B1=@write_ctrl B2=cfg_irq_enable_n Y=cfg_irq_enable_next
enable_reset_n   NAND2x1  A=@reset_n B=cfg_irq_enable_next Y=cfg_irq_enable_d_n
enable_reset     INVx1    A=cfg_irq_enable_d_n Y=cfg_irq_enable_d
cfg_irq_enable   SDFHx1   D=cfg_irq_enable_d QN=cfg_irq_enable_n

# irq
irq_old_n        INVx1    A=%u_regs.irq$_SDFF_PP0_/D Y=irq_released_n
irq_next         OAI22x1  A1=irq_released_n A2=irq_released_n B1=cfg_done_d_n B2=cfg_irq_enable_d_n Y=irq_d
rewire u_regs.irq$_SDFF_PP0_/D irq_d

# IRQ_STATUS.CFG_DONE read
status_read      NOR2x1   A=@data_read_n B=cfg_done_n Y=cfg_done_read
status_read_n    NAND2x1  A=cfg_done_read B=@word_irq_status Y=cfg_done_read_n
hrdata1_old_n    INVx1    A=%output85/A Y=hrdata1_released_n
hrdata1          NAND2x1  A=hrdata1_released_n B=cfg_done_read_n Y=hrdata1_data
rewire output85/A hrdata1_data

# CTRL.CFG_IRQ_EN read
ctrl_read        NOR2x1   A=@data_read_n B=cfg_irq_enable_n Y=cfg_irq_enable_read
ctrl_read_n      NAND2x1  A=cfg_irq_enable_read B=@word_ctrl Y=cfg_irq_enable_read_n
hrdata4_old_n    INVx1    A=%output93/A Y=hrdata4_released_n
hrdata4          NAND2x1  A=hrdata4_released_n B=cfg_irq_enable_read_n Y=hrdata4_data
rewire output93/A hrdata4_data
