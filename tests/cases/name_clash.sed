0,/^ *wire \([^ ;]*\);/s// wire \1;\n BUFx2_ASAP7_75t_R \1 ();/
