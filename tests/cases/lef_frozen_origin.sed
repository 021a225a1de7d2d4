s/^  ORIGIN 0 0 ;/  ORIGIN 0 0.001 ;/
