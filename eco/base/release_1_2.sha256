87048449111af47e454a142661e7126fa7a1d1fcff26735737dfe18eeb79226c  rtl/clock_gate.sv
82fa4e491221c0f6e2c85c1a486f2390bb7ce2850a6fcc6b936ea747c9186b65  rtl/config_ctrl.sv
5606d78c1391a1bbbb185a4ec8d1a1b59ba8a4bb2ec38d085f91c5fc28100940  rtl/demap_lane.sv
913897e1d1dfa41f2ecabd8e2baad92df968d4e857c1e3fa3436273cf96ae91a  rtl/inverse_engine.sv
ef94f92e6f79625421d43f4ece8811f77b8b5151164846e472ac53646c320233  rtl/inverse_lane.sv
313d9475e0a983f6bcd8c5e5f3208e6e08098cbb110539fc81e23085a59b00bb  rtl/label_in.sv
cdd09922e2eaa216b83046cb29fd1116679b5d6391bdc00aa9ec6bae9ef6016c  rtl/llr_out.sv
52ca7027704423082affcda3b1f43a5e4adbb3827712630561af9203a89cdbed  rtl/pass_through.sv
c71469be2da8f596cd52f7aaf597159e392bfbabcbbba96d4583fdb618e82911  rtl/reset_ctrl.sv
c2c9cbf4263df0c9054ad6e602ccfe907a4c75aa2b377382ee80fc94bbb2dd97  rtl/rx_bits_out.sv
6df8f9fa7293bd448efc6a2d23eb2fcf29045f4b09de7bfbcbf2a3d269d220f6  rtl/shell_engine.sv
076246d61f045cbe23dc21fadbeae5789757f6d3ce90f5bd75a343a2e1680c5f  rtl/smd_slice.sv
27588592a4aaca1cb2f9bb0857cceaad271bad9a282845b353c568fcc6d7b5f1  rtl/sram_256x128.sv
6c737fd04a9a21fd06f017a72e4798010231283af97ad7fd4f27cd5d11292f4e  rtl/sram_256x32.sv
1d6968eab67f3870d3029a65cd4a00509945f325db1032c59a492e730fabacdf  rtl/symbol_lane.sv
97cb94d43459ae4964cbeb3becc1b97530c1b92ce9618154cb166912f1e81b2d  rtl/tx_frame_in.sv
492c3bec4ca36d79ef8fc8ebcc0e74bfa1fc8bef26ef6c6d814bca5912b81980  rtl/tx_symbol_out.sv
