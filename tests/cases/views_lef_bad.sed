# win_strobe left out of the abstract
/^  PIN win_strobe$/,/^  END win_strobe$/d

# an obstruction on TopMetal2, where the chip routes over the macro
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  100 100 200 200 ;
