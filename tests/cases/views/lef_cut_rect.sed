# LEF whose first pin shape lost its last two coordinates, as a cut copy would
0,/^ *RECT /s/^\( *RECT  *[-0-9.]*  *[-0-9.]*\) .*/\1/
