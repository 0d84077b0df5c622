VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 10 ;
- clk_root BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- clk_leaf BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- clk_gate ICGx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
- core_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
- core_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 4320 ) N ;
- axi_root BUFx2_ASAP7_75t_R + PLACED ( 2160 8640 ) N ;
- axi_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 8640 ) N ;
- tck_inverter_0 INVx2_ASAP7_75t_R + PLACED ( 2160 12960 ) N ;
- tck_inverter_1 INVx2_ASAP7_75t_R + PLACED ( 4320 12960 ) N ;
- data_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 17280 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- axi_aclk + NET axi_aclk + DIRECTION INPUT + USE CLOCK ;
- jtag_tck + NET jtag_tck + DIRECTION INPUT + USE CLOCK ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 9 ;
- clk ( PIN clk ) ( clk_root A ) + USE CLOCK ;
- clk_trunk ( clk_root Y ) ( clk_leaf A ) ( clk_gate CLK ) + USE CLOCK ;
- clk_leaf_out ( clk_leaf Y ) ( core_flop_0 CLK ) + USE CLOCK ;
- clk_gated ( clk_gate GCLK ) ( core_flop_1 CLK ) + USE CLOCK ;
- axi_aclk ( PIN axi_aclk ) ( axi_root A ) + USE CLOCK ;
- axi_leaf ( axi_root Y ) ( axi_flop CLK ) + USE CLOCK ;
- jtag_tck ( PIN jtag_tck ) ( tck_inverter_0 A ) + USE CLOCK ;
- tck_middle ( tck_inverter_0 Y ) ( tck_inverter_1 A ) + USE CLOCK ;
- data_in ( PIN data_in ) ( data_buffer A ) ;
END NETS

END DESIGN
