/^  PIN out_valid$/,/^  END out_valid$/s/RECT  215\.97 49\.44 216\.162 49\.464 ;/RECT  215.97 50.304 216.162 50.328 ;/
