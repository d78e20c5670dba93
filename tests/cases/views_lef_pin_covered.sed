# Obstruct met3 over the whole block, pins included
/^  OBS$/,/^  END$/{
/^    LAYER met3 ;$/a\
     RECT  0 0 3062.68 1542.24 ;
}
