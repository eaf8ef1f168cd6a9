# irq_level takes HALVE_DONE without its enable
s/\.A2(\\u_regs_core\.irq_halve_done )/.A2(\\u_regs_core.halve_done_n )/
