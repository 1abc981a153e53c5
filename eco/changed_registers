# Registers of release 1.0 whose next state release 1.1 changes
u_registers.irq$_SDFF_PN0_                # the CLIP term of irq
u_registers.response_rdata[4]$_DFFE_PP_   # bit 4 of IRQ_STATUS and IRQ_ENABLE reads
u_registers.stale$_SDFF_PN0_              # the copy no longer waits for the pass to end
u_registers.copy_pass[*]$_SDFFE_PN0P_     # the copy takes the kept pass at the release
u_registers.copy_lag[*]$_SDFFE_PN0P_
u_registers.copy_sums[*]$_SDFFE_PN0P_
