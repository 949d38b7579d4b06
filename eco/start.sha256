7e343f685e33c354567e3d3bb06522b5124c93b0148a0a53db16b697296b9bb7  build/final/mazurka_ofd.def
