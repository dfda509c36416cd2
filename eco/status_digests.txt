30cbab6ba7fd2c3b4a844f403ba7f3b0ab3a789a0b920f2731c3c2fdac9d209c  build/cpnc_eco/final.gds
