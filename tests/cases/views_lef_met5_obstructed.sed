# Obstruct a patch of met5 between two straps
/^  OBS$/a\
    LAYER met5 ;\
     RECT  100 100 200 110 ;
