# Synthetic floorplan in which window bank 0 stands FS, with its clock pin at the south end. It holds too
# few cells for the utilization target, which the check also reports.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mctnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241596 173880 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4394 BY 628 STEP 54 270 ;
COMPONENTS 27 ;
    - u_search.u_window.u_bank_0.u_ram fakeram_256x128 + FIXED ( 2160 87696 ) FS + HALO 1000 2000 1000 2000 ;
    - u_search.u_window.u_bank_1.u_ram fakeram_256x128 + FIXED ( 30868 87696 ) N + HALO 1000 2000 1000 2000 ;
    - u_search.u_window.u_bank_2.u_ram fakeram_256x128 + FIXED ( 47588 87696 ) FN + HALO 1000 2000 1000 2000 ;
    - u_search.u_window.u_bank_3.u_ram fakeram_256x128 + FIXED ( 76296 87696 ) N + HALO 1000 2000 1000 2000 ;
    - u_search.u_match.u_vector_ram.u_ram fakeram7_256x32 + FIXED ( 93016 129696 ) FN + HALO 1000 2000 1000 2000 ;
    - u_deblock.u_line_bank_4.u_ram fakeram_256x128 + FIXED ( 131860 87696 ) N + HALO 1000 2000 1000 2000 ;
    - u_deblock.u_line_bank_0.u_ram fakeram_256x128 + FIXED ( 148580 87696 ) FN + HALO 1000 2000 1000 2000 ;
    - u_deblock.u_line_bank_1.u_ram fakeram_256x128 + FIXED ( 177288 87696 ) N + HALO 1000 2000 1000 2000 ;
    - u_deblock.u_line_bank_2.u_ram fakeram_256x128 + FIXED ( 194008 87696 ) FN + HALO 1000 2000 1000 2000 ;
    - u_deblock.u_line_bank_3.u_ram fakeram_256x128 + FIXED ( 222716 87696 ) N + HALO 1000 2000 1000 2000 ;
    - u_core_clock_mux.u_cell AO22x2_ASAP7_75t_R + PLACED ( 119880 4320 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 40500 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 67020 40500 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 74040 40500 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 81060 40500 ) N ;
    - scan_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 88080 40500 ) N ;
    - scan_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 95100 40500 ) N ;
    - scan_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 102120 40500 ) N ;
    - scan_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 109140 40500 ) N ;
    - scan_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 116160 40500 ) N ;
    - scan_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 123180 40500 ) N ;
    - scan_flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 130200 40500 ) N ;
    - scan_flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 137220 40500 ) N ;
    - scan_flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 144240 40500 ) N ;
    - scan_flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 151260 40500 ) N ;
    - scan_flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 158280 40500 ) N ;
    - scan_flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 165300 40500 ) N ;
END COMPONENTS
PINS 135 ;
    - rx_data_0[0] + NET rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 76310 ) N ;
    - rx_data_0[1] + NET rx_data_0[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 76118 ) N ;
    - rx_data_0[2] + NET rx_data_0[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 75926 ) N ;
    - rx_data_0[3] + NET rx_data_0[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 75734 ) N ;
    - rx_data_0[4] + NET rx_data_0[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 75542 ) N ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 75350 ) N ;
    - rx_data_0[5] + NET rx_data_0[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 75158 ) N ;
    - rx_data_0[6] + NET rx_data_0[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 74966 ) N ;
    - rx_data_0[7] + NET rx_data_0[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 74774 ) N ;
    - rx_data_0[8] + NET rx_data_0[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 74582 ) N ;
    - rx_data_0[9] + NET rx_data_0[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 74390 ) N ;
    - rx_flag_0 + NET rx_flag_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 74198 ) N ;
    - tx_data_0[0] + NET tx_data_0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 76310 ) N ;
    - tx_data_0[1] + NET tx_data_0[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 76118 ) N ;
    - tx_data_0[2] + NET tx_data_0[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 75926 ) N ;
    - tx_data_0[3] + NET tx_data_0[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 75734 ) N ;
    - tx_data_0[4] + NET tx_data_0[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 75542 ) N ;
    - tx_clk_0 + NET tx_clk_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 75350 ) N ;
    - tx_data_0[5] + NET tx_data_0[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 75158 ) N ;
    - tx_data_0[6] + NET tx_data_0[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 74966 ) N ;
    - tx_data_0[7] + NET tx_data_0[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 74774 ) N ;
    - tx_data_0[8] + NET tx_data_0[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 74582 ) N ;
    - tx_data_0[9] + NET tx_data_0[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 74390 ) N ;
    - tx_flag_0 + NET tx_flag_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 74198 ) N ;
    - rx_data_1[0] + NET rx_data_1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 55426 ) N ;
    - rx_data_1[1] + NET rx_data_1[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 55234 ) N ;
    - rx_data_1[2] + NET rx_data_1[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 55042 ) N ;
    - rx_data_1[3] + NET rx_data_1[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54850 ) N ;
    - rx_data_1[4] + NET rx_data_1[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54658 ) N ;
    - rx_clk_1 + NET rx_clk_1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54466 ) N ;
    - rx_data_1[5] + NET rx_data_1[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54274 ) N ;
    - rx_data_1[6] + NET rx_data_1[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54082 ) N ;
    - rx_data_1[7] + NET rx_data_1[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 53890 ) N ;
    - rx_data_1[8] + NET rx_data_1[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 53698 ) N ;
    - rx_data_1[9] + NET rx_data_1[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 53506 ) N ;
    - rx_flag_1 + NET rx_flag_1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 53314 ) N ;
    - tx_data_1[0] + NET tx_data_1[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 55426 ) N ;
    - tx_data_1[1] + NET tx_data_1[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 55234 ) N ;
    - tx_data_1[2] + NET tx_data_1[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 55042 ) N ;
    - tx_data_1[3] + NET tx_data_1[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 54850 ) N ;
    - tx_data_1[4] + NET tx_data_1[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 54658 ) N ;
    - tx_clk_1 + NET tx_clk_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 54466 ) N ;
    - tx_data_1[5] + NET tx_data_1[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 54274 ) N ;
    - tx_data_1[6] + NET tx_data_1[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 54082 ) N ;
    - tx_data_1[7] + NET tx_data_1[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 53890 ) N ;
    - tx_data_1[8] + NET tx_data_1[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 53698 ) N ;
    - tx_data_1[9] + NET tx_data_1[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 53506 ) N ;
    - tx_flag_1 + NET tx_flag_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 53314 ) N ;
    - rx_data_2[0] + NET rx_data_2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 34542 ) N ;
    - rx_data_2[1] + NET rx_data_2[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 34350 ) N ;
    - rx_data_2[2] + NET rx_data_2[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 34158 ) N ;
    - rx_data_2[3] + NET rx_data_2[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 33966 ) N ;
    - rx_data_2[4] + NET rx_data_2[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 33774 ) N ;
    - rx_clk_2 + NET rx_clk_2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 33582 ) N ;
    - rx_data_2[5] + NET rx_data_2[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 33390 ) N ;
    - rx_data_2[6] + NET rx_data_2[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 33198 ) N ;
    - rx_data_2[7] + NET rx_data_2[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 33006 ) N ;
    - rx_data_2[8] + NET rx_data_2[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 32814 ) N ;
    - rx_data_2[9] + NET rx_data_2[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 32622 ) N ;
    - rx_flag_2 + NET rx_flag_2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 32430 ) N ;
    - tx_data_2[0] + NET tx_data_2[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 34542 ) N ;
    - tx_data_2[1] + NET tx_data_2[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 34350 ) N ;
    - tx_data_2[2] + NET tx_data_2[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 34158 ) N ;
    - tx_data_2[3] + NET tx_data_2[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 33966 ) N ;
    - tx_data_2[4] + NET tx_data_2[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 33774 ) N ;
    - tx_clk_2 + NET tx_clk_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 33582 ) N ;
    - tx_data_2[5] + NET tx_data_2[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 33390 ) N ;
    - tx_data_2[6] + NET tx_data_2[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 33198 ) N ;
    - tx_data_2[7] + NET tx_data_2[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 33006 ) N ;
    - tx_data_2[8] + NET tx_data_2[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 32814 ) N ;
    - tx_data_2[9] + NET tx_data_2[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 32622 ) N ;
    - tx_flag_2 + NET tx_flag_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 32430 ) N ;
    - rx_data_3[0] + NET rx_data_3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 13658 ) N ;
    - rx_data_3[1] + NET rx_data_3[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 13466 ) N ;
    - rx_data_3[2] + NET rx_data_3[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 13274 ) N ;
    - rx_data_3[3] + NET rx_data_3[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 13082 ) N ;
    - rx_data_3[4] + NET rx_data_3[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12890 ) N ;
    - rx_clk_3 + NET rx_clk_3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12698 ) N ;
    - rx_data_3[5] + NET rx_data_3[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12506 ) N ;
    - rx_data_3[6] + NET rx_data_3[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12314 ) N ;
    - rx_data_3[7] + NET rx_data_3[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12122 ) N ;
    - rx_data_3[8] + NET rx_data_3[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 11930 ) N ;
    - rx_data_3[9] + NET rx_data_3[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 11738 ) N ;
    - rx_flag_3 + NET rx_flag_3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 11546 ) N ;
    - tx_data_3[0] + NET tx_data_3[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 13658 ) N ;
    - tx_data_3[1] + NET tx_data_3[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 13466 ) N ;
    - tx_data_3[2] + NET tx_data_3[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 13274 ) N ;
    - tx_data_3[3] + NET tx_data_3[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 13082 ) N ;
    - tx_data_3[4] + NET tx_data_3[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 12890 ) N ;
    - tx_clk_3 + NET tx_clk_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 12698 ) N ;
    - tx_data_3[5] + NET tx_data_3[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 12506 ) N ;
    - tx_data_3[6] + NET tx_data_3[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 12314 ) N ;
    - tx_data_3[7] + NET tx_data_3[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 12122 ) N ;
    - tx_data_3[8] + NET tx_data_3[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 11930 ) N ;
    - tx_data_3[9] + NET tx_data_3[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 11738 ) N ;
    - tx_flag_3 + NET tx_flag_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 11546 ) N ;
    - m_axi_rdata[0] + NET m_axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 110000 173880 ) N ;
    - m_axi_rdata[1] + NET m_axi_rdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 112000 173880 ) N ;
    - m_axi_rdata[2] + NET m_axi_rdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 114000 173880 ) N ;
    - m_axi_rdata[3] + NET m_axi_rdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 116000 173880 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120798 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 140000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 142000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 144000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 146000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 148000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 152000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 154000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 156000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 158000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 160000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 162000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 164000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 166000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 168000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 170000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 172000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 174000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 176000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 178000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 180000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 182000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 184000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 186000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 188000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 190000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 192000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 194000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 196000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 198000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 202000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -84789 ) ( 800 84789 ) + FIXED ( 20000 86940 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -84789 ) ( 800 84789 ) + FIXED ( 20000 86940 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 239436 2160 )
      NEW M2 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M5 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M6 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M7 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M8 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M9 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 239436 2160 )
      NEW M2 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M5 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M6 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M7 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M8 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      NEW M9 100 + SHAPE STRIPE ( 10000 2160 ) ( 10000 171720 )
      ;
END SPECIALNETS
NETS 33 ;
    - core_clock ( u_core_clock_mux.u_cell Y ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ( scan_flop_4 CLK ) ( scan_flop_5 CLK ) ( scan_flop_6 CLK ) ( scan_flop_7 CLK ) ( scan_flop_8 CLK ) ( scan_flop_9 CLK ) ( scan_flop_10 CLK ) ( scan_flop_11 CLK ) ( scan_flop_12 CLK ) ( scan_flop_13 CLK ) ( scan_flop_14 CLK ) ( scan_flop_15 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( scan_flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( scan_flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( scan_flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( scan_flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( scan_flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( scan_flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( scan_flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( scan_flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( scan_flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( scan_flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( scan_flop_9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( scan_flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( scan_flop_10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( scan_flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( scan_flop_11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( scan_flop_12 SI ) + USE SIGNAL ;
    - scan_out[12] ( scan_flop_12 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( scan_flop_13 SI ) + USE SIGNAL ;
    - scan_out[13] ( scan_flop_13 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( scan_flop_14 SI ) + USE SIGNAL ;
    - scan_out[14] ( scan_flop_14 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( scan_flop_15 SI ) + USE SIGNAL ;
    - scan_out[15] ( scan_flop_15 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
