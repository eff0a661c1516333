55c4428978581079d3c733c5a7ee1a9007548924ce3cdf4ae5f97592cbc325af  tsr_accum.sv
7a2cdd2857a4931f0c4b449eeecedaf0cb79808b19a623cbdb6ecf7f7cdc1307  tsr_apb.sv
ca4c31a8e6e37e37d94e16cda15fcb671e7643184a41ed501d917f1ee86f80dc  tsr_cdc.sv
44de32f1d6fd91fa408d735007558b308bb45f6b4f5fdf6c444f2b57261b62be  tsr_clock_gate.sv
71e842deff01d3fa7775964d64a338777447b642e061f92c26f89c59425c75f7  tsr_fuse.sv
c34c78156a40e00d8f0bb1a987c83277f08ddddd82eb351cff3e57bdbcb303c7  tsr_fuse_bilinear.sv
8d335dc577cf1eaff433d52591528ddb98a8f37e748bd62ca1c0f981b8aa5afd  tsr_fuse_blend.sv
1ef14adb85f09680ffe025ef2021b6b55ac0e966ade8611696f567e890804d4a  tsr_fuse_divider.sv
c9d7a39ace50d6689967a628717ac56c851fdca10b2332a6f3d87750d0426639  tsr_gvec.sv
bb11054721aa365b3498baf29ac6cc7249d8fb0a48986955fe55d34b426cb754  tsr_lane.sv
47cbd46a8143762e8a50ddd57c417b4f96d67edf7255736bb4fb8ca1d0b4c045  tsr_lane_ctrl.sv
fec5076d91ce8068b5cfa87dc1353cbb189a2ce2c5259b363bb91f0a61aeff44  tsr_lane_load.sv
b067e235f3157ab4509f2cda88a80e0acaa6c0b5731e4d49200139c25c437aae  tsr_lane_vectors.sv
6ea5cb8b565d1f4f8481ae030c2d675632056768d461d02a4e9e2dd9b1b1a8ec  tsr_match.sv
076ca84403753e4a4fa75816e12908b5e1a42a4c7f55a97ff34643755127e48c  tsr_match_interp.sv
317683a01ec48f9d5b2ea18cae8ffbc25a1ba70cc4759155b7961fd63b29b447  tsr_match_sad.sv
086d80269c13d2329bf900f81515de0da732b48acc1f7b6d3ce16868c7da7346  tsr_reset.sv
51e2c12539ef274d62e9e5122c7e34de3f84578e7ed62291f5608cc2cd6834f4  tsr_scatter.sv
6c7aa9bb4963c494d64cff15c5808f98ee3b1966cbbb15df1c352be7fbba49b4  tsr_scatter_stream.sv
6a103137fc02eddea1bae23d302a9bef0790298424b4e7f855132021656beb8c  tsr_sched.sv
737c718cc68bc66fda6de7076447970b7569c0d4c88a4f2bfcebd363312f30fd  tsr_sram_256x128.sv
57159c41eab92c093cd2e67f5533a18668ca9ff3521dc4fb0d9aee664efb02d9  tsr_sram_256x64.sv
7ffc9d06b0ceb98671b2d7816968164b55e1b62d7e2eca3bd1f3de6619a7ae94  tsr_sram_64x256.sv
53ae2ec8d9e65e5a6e4fc696e26b98bbbccc6086791a2694de074a0a94a1893c  tsr_stream.sv
92a00e38df83296371c1271b6a82f1099e1589125719b7a07cec183262a62133  tsr_stream_in.sv
2cd7fcbac2af2e51eb9d6631940ec4e5d8aad61591eb88834e218e2410c5269e  tsr_stream_out.sv
4dd43d6b27d36f02e6098a9dfa1eca051b3faf751a79c8085eb11551e2714b0e  tsr_sync.sv
9a360eebf62b9b93c472cfb73dc0362a211ffbb7c056da26976ea364586c52a3  tsr_test_reset.sv
c44dcf269b1c315530b22280c63d114c402d78eade8dd0291fe382fce02b9c49  woodpecker_tsr.sv
