# Synthetic layout in which 4 of the 10 standard cells are SLVT (40%).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mctnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - cell_0 INVx2_ASAP7_75t_SL + PLACED ( 2160 2160 N ) ;
    - cell_1 INVx2_ASAP7_75t_SL + PLACED ( 2160 2430 FS ) ;
    - cell_2 NAND2xp33_ASAP7_75t_SL + PLACED ( 2160 2700 N ) ;
    - cell_3 NAND2xp33_ASAP7_75t_SL + PLACED ( 2160 2970 FS ) ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 N ) ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 4320 2430 FS ) ;
    - cell_6 BUFx2_ASAP7_75t_L + PLACED ( 4320 2700 N ) ;
    - cell_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2970 FS ) ;
    - cell_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2160 N ) ;
    - cell_9 NOR2xp33_ASAP7_75t_R + PLACED ( 6480 2430 FS ) ;
END COMPONENTS
END DESIGN
