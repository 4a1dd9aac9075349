# ----------------------------------------------------------------------
# spares_far.def: a cell beyond the spare distance
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 762 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 42066 20250 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 1134 20250 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 41958 1080 ) N ;
    - u_in_reg SDFHx1_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 8640 17280 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 16200 5400 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 17280 5670 ) N ;
    - u_clkbuf BUFx4f_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 21600 10800 ) N ;
    - u_xor XOR2xp5_ASAP7_75t_L + PLACED ( 24840 16470 ) N ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 1080 20250 ) N ;
    - u_out_reg SDFHx1_ASAP7_75t_L + PLACED ( 36720 16200 ) N ;
    - spare_0_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 8100 10800 ) N ;
    - spare_0_0_inv_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 8856 10800 ) N ;
    - spare_0_0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 9396 10800 ) N ;
    - spare_0_0_inv_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 10152 10800 ) N ;
    - spare_0_0_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10692 10800 ) N ;
    - spare_0_0_buf_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 11448 10800 ) N ;
    - spare_0_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 11988 10800 ) N ;
    - spare_0_0_nand2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 12744 10800 ) N ;
    - spare_0_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 13284 10800 ) N ;
    - spare_0_0_nor2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 14040 10800 ) N ;
    - spare_0_0_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 8100 11070 ) N ;
    - spare_0_0_aoi21_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 8856 11070 ) N ;
    - spare_0_0_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 9396 11070 ) N ;
    - spare_0_0_oai21_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 10152 11070 ) N ;
    - spare_0_0_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 10692 11070 ) N ;
    - spare_0_0_ao22_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 11448 11070 ) N ;
    - spare_0_0_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 11988 11070 ) N ;
    - spare_0_0_xor2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 12744 11070 ) N ;
    - spare_0_0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 13284 11070 ) N ;
    - spare_0_0_flop_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 14040 11070 ) N ;
    - spare_1_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 29700 10800 ) N ;
    - spare_1_0_inv_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 30456 10800 ) N ;
    - spare_1_0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 30996 10800 ) N ;
    - spare_1_0_inv_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 31752 10800 ) N ;
    - spare_1_0_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 32292 10800 ) N ;
    - spare_1_0_buf_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 33048 10800 ) N ;
    - spare_1_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 33588 10800 ) N ;
    - spare_1_0_nand2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 34344 10800 ) N ;
    - spare_1_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 34884 10800 ) N ;
    - spare_1_0_nor2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 35640 10800 ) N ;
    - spare_1_0_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 29700 11070 ) N ;
    - spare_1_0_aoi21_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 30456 11070 ) N ;
    - spare_1_0_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 30996 11070 ) N ;
    - spare_1_0_oai21_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 31752 11070 ) N ;
    - spare_1_0_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 32292 11070 ) N ;
    - spare_1_0_ao22_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 33048 11070 ) N ;
    - spare_1_0_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 33588 11070 ) N ;
    - spare_1_0_xor2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 34344 11070 ) N ;
    - spare_1_0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 34884 11070 ) N ;
    - spare_1_0_flop_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 35640 11070 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21600 0 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 38880 21600 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5400 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3240 0 ) N ;
    - tap_in + NET tap_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 4320 0 ) N ;
END PINS
NETS 33 ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clknet_0 ( u_clkbuf Y ) ( u_in_reg CLK ) ( u_out_reg CLK ) ( spare_0_0_flop_0 CLK ) ( spare_1_0_flop_0 CLK )
      + USE CLOCK ;
    - n_in ( u_in_reg QN ) ( u_inv A ) ( u_xor B ) ( spare_0_0_flop_0 SI ) + USE SIGNAL ;
    - n_chain_0 ( spare_0_0_flop_0 QN ) ( spare_1_0_flop_0 SI ) + USE SIGNAL ;
    - n_chain_1 ( spare_1_0_flop_0 QN ) ( u_out_reg SI ) + USE SIGNAL ;
    - n_inv ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - n_nand ( u_nand Y ) ( u_xor A ) + USE SIGNAL ;
    - n_tie ( u_tie L ) ( u_nand B ) + USE SIGNAL ;
    - n_xor ( u_xor Y ) ( u_out_reg D ) + USE SIGNAL ;
    - result ( u_out_reg QN ) ( PIN result ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_in_reg SE ) ( u_out_reg SE ) ( spare_0_0_flop_0 SE ) ( spare_1_0_flop_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_in_reg SI ) + USE SIGNAL ;
    - tap_in ( PIN tap_in ) ( u_in_reg D ) + USE SIGNAL ;
    - spare_0_0_inv_0_tie_net ( spare_0_0_inv_0_tie L ) ( spare_0_0_inv_0 A ) + USE SIGNAL ;
    - spare_0_0_inv_1_tie_net ( spare_0_0_inv_1_tie L ) ( spare_0_0_inv_1 A ) + USE SIGNAL ;
    - spare_0_0_buf_0_tie_net ( spare_0_0_buf_0_tie L ) ( spare_0_0_buf_0 A ) + USE SIGNAL ;
    - spare_0_0_nand2_0_tie_net ( spare_0_0_nand2_0_tie L ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_0 B ) + USE SIGNAL ;
    - spare_0_0_nor2_0_tie_net ( spare_0_0_nor2_0_tie L ) ( spare_0_0_nor2_0 A ) ( spare_0_0_nor2_0 B ) + USE SIGNAL ;
    - spare_0_0_aoi21_0_tie_net ( spare_0_0_aoi21_0_tie L ) ( spare_0_0_aoi21_0 A1 ) ( spare_0_0_aoi21_0 A2 ) ( spare_0_0_aoi21_0 B ) + USE SIGNAL ;
    - spare_0_0_oai21_0_tie_net ( spare_0_0_oai21_0_tie L ) ( spare_0_0_oai21_0 A1 ) ( spare_0_0_oai21_0 A2 ) ( spare_0_0_oai21_0 B ) + USE SIGNAL ;
    - spare_0_0_ao22_0_tie_net ( spare_0_0_ao22_0_tie L ) ( spare_0_0_ao22_0 A1 ) ( spare_0_0_ao22_0 A2 ) ( spare_0_0_ao22_0 B1 ) ( spare_0_0_ao22_0 B2 )
      + USE SIGNAL ;
    - spare_0_0_xor2_0_tie_net ( spare_0_0_xor2_0_tie L ) ( spare_0_0_xor2_0 A ) ( spare_0_0_xor2_0 B ) + USE SIGNAL ;
    - spare_0_0_flop_0_tie_net ( spare_0_0_flop_0_tie L ) ( spare_0_0_flop_0 D ) + USE SIGNAL ;
    - spare_1_0_inv_0_tie_net ( spare_1_0_inv_0_tie L ) ( spare_1_0_inv_0 A ) + USE SIGNAL ;
    - spare_1_0_inv_1_tie_net ( spare_1_0_inv_1_tie L ) ( spare_1_0_inv_1 A ) + USE SIGNAL ;
    - spare_1_0_buf_0_tie_net ( spare_1_0_buf_0_tie L ) ( spare_1_0_buf_0 A ) + USE SIGNAL ;
    - spare_1_0_nand2_0_tie_net ( spare_1_0_nand2_0_tie L ) ( spare_1_0_nand2_0 A ) ( spare_1_0_nand2_0 B ) + USE SIGNAL ;
    - spare_1_0_nor2_0_tie_net ( spare_1_0_nor2_0_tie L ) ( spare_1_0_nor2_0 A ) ( spare_1_0_nor2_0 B ) + USE SIGNAL ;
    - spare_1_0_aoi21_0_tie_net ( spare_1_0_aoi21_0_tie L ) ( spare_1_0_aoi21_0 A1 ) ( spare_1_0_aoi21_0 A2 ) ( spare_1_0_aoi21_0 B ) + USE SIGNAL ;
    - spare_1_0_oai21_0_tie_net ( spare_1_0_oai21_0_tie L ) ( spare_1_0_oai21_0 A1 ) ( spare_1_0_oai21_0 A2 ) ( spare_1_0_oai21_0 B ) + USE SIGNAL ;
    - spare_1_0_ao22_0_tie_net ( spare_1_0_ao22_0_tie L ) ( spare_1_0_ao22_0 A1 ) ( spare_1_0_ao22_0 A2 ) ( spare_1_0_ao22_0 B1 ) ( spare_1_0_ao22_0 B2 )
      + USE SIGNAL ;
    - spare_1_0_xor2_0_tie_net ( spare_1_0_xor2_0_tie L ) ( spare_1_0_xor2_0 A ) ( spare_1_0_xor2_0 B ) + USE SIGNAL ;
    - spare_1_0_flop_0_tie_net ( spare_1_0_flop_0_tie L ) ( spare_1_0_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
