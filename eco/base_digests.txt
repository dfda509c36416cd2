9b6c4a39831ab843544eee4739e00c07d6dd224eb88f9e78ca04c6f85ce78889  build/cpnc/final.gds
747727fd048445e0f48025dbabe3382c67aec173ca07dfaa54d481769a83a1cd  build/cpnc_bank/final.gds
