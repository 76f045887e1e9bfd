# the platform sets DONT_USE_CELLS after the design's config, so the whole
# list goes on make's command line; DFFHQx4 has no scan twin, and the five
# and six input AO cells put their pins on 54 nm steps within three M2
# tracks, which left 44% of the first routing pass's M2 markers
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x* AO222x* AO32x*
