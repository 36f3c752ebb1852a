# Synthesis settings shared by both levels

# DFFHQx4 has no scan twin, and the platform's own list is replaced on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
