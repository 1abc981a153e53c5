# Registers of release 1.0 whose next state the saturation status changes
u_registers.irq$_SDFF_PN0_                # the CLIP term of irq
u_registers.response_rdata[4]$_DFFE_PP_   # bit 4 of IRQ_STATUS and IRQ_ENABLE reads
