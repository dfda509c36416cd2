fed02e421d44259c700847714d54ac82ab34003d301896c0c6d638dbad0d0f4f  build/cpnc_eco2/final.gds
