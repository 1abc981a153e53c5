# Registers of release 1.0 that release 1.1 removes
u_registers.passing$_SDFFE_PN0P_          # read only by the old copy condition
