# The M5 obstruction of the macro is left out, as in a LEF written without
# blockage over the whole outline.
/^  OBS/,/^  END/{
/^    LAYER M5 ;/,+1d
}
