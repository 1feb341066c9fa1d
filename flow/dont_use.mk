# Cells kept out of synthesis and repair

# The platform's own list: the weakest sizes and the clock gates
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG*

# DFFHQx4 and DFFLQx4 have no scan twin, and no sequential cell may be SLVT
DONT_USE_CELLS += DFFHQx4_* DFFLQx4_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Banned by the kit update: the weakest buffer of each family and the 4-input AOI and OAI cells
DONT_USE_CELLS += BUFx2_* CKINVDCx5p33_* AOI22x* AOI211x* AOI31x* OAI22x* OAI211x* OAI31x* A2O1A1I* O2A1O1I*
