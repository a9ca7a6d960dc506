# The platform's config.mk rewrites its own list, so these go on ORFS's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT only, because with SLVT open it took 34% SLVT cells against a cap of
# 28%. Repair after synthesis may still use SLVT.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
