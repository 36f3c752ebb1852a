# Synthesis settings shared by both levels

# DFFHQx4 has no scan twin, and *xp* keeps the HB delay cells out. The platform's own list is
# replaced on make's command line, so this one must repeat the weak cells.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
