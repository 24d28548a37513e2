90e3e53b1782ad10b0d71139de6f30f5ea55142b6045b8cc9fcbdb56c676cca0  constraints/crossings.sdc
00c3be1083e1a4889478760da8eab1c4cbb29a53f99a34d4d7712580ac9eb1ac  constraints/func.sdc
f45f10faed949317c368e1f379f3bb4e5fdb6c422ab6b3ba586d0840159f6ddd  constraints/shift.sdc
35e7c63999bb6263ef829d1e9e0ee741615c0050171519701931c4bf189e2edb  constraints/views.sdc
868561f1c664190e813a8796604156b98e0fbe941dd8e43a830d2f799c6b4441  design.json
571e53ad3c5d0663376ddd985cf30450819223fa586913c0f6181a300517c080  doc/model.rst
48a12e03e7692751fd4b59aaa79cf25c17aee373b5810e1c2a2847c5b3af5d5d  doc/spec/datapath.rst
242dcb2ddc01b12aae53fcc06134a65cbbe76cd28a7f26a3240d775b5e89e65a  doc/spec/lanes.rst
1b38a60a57a6c47e222885af82a465c42680f60a535c56c8c5a73c42a36003b6  doc/spec/physical.rst
73dc3d59b09f328d187592e9a3e8583452aa59b7dde6f54b72dc3b290b53b53f  doc/spec/registers.rst
f990263b5e4ca4170945fb4b178421dac43dde8e06424aea80e265ca5bc04596  doc/spec/resets.rst
a4869d5ccf02c753f475d290ee08277557318ccadb9ff483a28945999ad5839d  doc/spec/ring.rst
f390cd5f24c0546fd9e81d6e9ff8dda3ae52513306ce2a8c60ce2c8749d12193  flow/eco.mk
7bea7532745fba035b40b3c6403aba3c11f3f8b491e3a53840fe06428b0f214f  flow/eco.tcl
93c33278770e5f220d25708b0016ad411ddb6edfc04a7b8affa91f780e03d5ea  model/gen_cases.py
8ac5a0053dbba9f06bad653205f68897c206e4fc287a4cdab1f82a14ca2987d2  model/rupert_model.py
b0da9c1daf0af78372c1b565b6f26b057722a920c0c95c4dea4b474c4224e23e  model/test_model.py
d0c2082cd537df612fbed28dd0f725024501fc675328eb2c079dabc70fe9ad43  rtl/clock_gate.sv
99b326922fb6b540b4a2bdf086fcff91d7f745ba02647d611901656be8b9a969  rtl/core_regs.sv
e6532f2473e5e31af80b90a881848ea51d58b2e56248c87bf324b86b99ffb9fb  rtl/crossing_detect.sv
8d4a733dbf814f7f35c0a2ee2e7c7a035102218f81c4d5795bfde092da50ea08  rtl/crossing_interp.sv
ffe03db4cf6829cab349ccc1f001501eca931ca47ae0f17b1f02a9349ba4f473  rtl/crossing_time.sv
695adbe5fb11404466ce73cf9642eb6af8e131950342f0f200fdb602b68e1f6e  rtl/fit_accum.sv
e6ab8e2e15d02a2e7e1b8b8ea76b2c5793c0c28368efddae31acb2e8af011416  rtl/fit_residual.sv
1e974c8b5c6821909a94081703336b533e692e88999ecca2500e5bca75f4e2d6  rtl/fit_solve.sv
72e60369751d97f5b33d80feebf30347b7618510cec895574c4778447ad7b24b  rtl/freq_recip.sv
a541102561cf602215abade9f27f21deae72f7a0631faf80f260432507eb010e  rtl/lane_align.sv
8a3d10dbb32cbb80775ac1c497cef3666f966e4960b9c6f2d19b9582955d5ee7  rtl/lane_rx.sv
ecbe3461ec29bcb1867be50a5cdc782fcc6756bb0696d3ce89438b53627a60de  rtl/mem_access.sv
ecf3fa04770901fe6e8baf582d565181016ea3c739e8f506b6c897e886a86e92  rtl/pipe_delay.sv
c95938a10e3912ec631b77ed88bfaa09f89a46733270a604afadf9c2319b4abc  rtl/reset_sync.sv
df28fb7323c728805e99b62a3423e2612096e3b6cabca5ade01d4c0bd67d58ec  rtl/ring_node.sv
e4eb5d53f29622ccac606a592cb0ef37bdf008431ed21470d11acd0b6b4a6a4d  rtl/rupert_pkg.sv
22bffa378ee4a32c4b588a5046f9546f67d4e4540b2c8c0af2972bc0ff9dc969  rtl/rupert_trg.sv
9bb2ea70a768a363073cc547902a3a8bffe63186b752545dd5c8c4ffff0d2d9b  rtl/sram_256x64.sv
fe78cb9ef9bf6021f7b44b4dd0ed71bdd029b74b00463500f6e0afb6aae3fbb1  rtl/sync_bit.sv
fd25e64b1baf98195f17f34735d08a60f03c3db416d461a1f0a34754a874226b  rtl/template_compare.sv
d185390bf0b670869b4bbc6c39e3504751c9221e127a32f2fee454db6a5ad8c0  rtl/trend_log.sv
6c3d0dee7f45fe22b453fa00c4a54b112166386e2bb80bebbbb4b421469bce32  rtl/trigger_out.sv
cfde01a166d863499218164d1f56523f87ed48718fa91090c65aa277535d07c6  runs/m02-holdoff-function.rst
026d433610254505150de1213160f4c9f90512ab03ddd0fbd33b854dbfdbd82e  runs/signoff.csv
0b5c66867d34b01863dbe0de02f939b2278dd4c757d0784ec95347f0600d8007  signoff/rupert_trg.toml
8cffffc1638e3efab397ed54c9cd500777cf9afb595d332d1fc867e6871bc09b  tb/README.rst
3cedc62d9bf79b675d07b331e04bb697d1559750701b7bd2b4c4c4d07bac9a66  tb/lane_driver.sv
ba67e4c168cf77a3713ddf2bac7f125b0fcac41e46e060c004b5f60259335514  tb/ring_master.sv
0a06601959c593d0adb12117088f5a14186e2b552b915f3fe287482949a38417  tb/rupert_trg_tb.sv
9e34704cd5b25e003958b048e7548128498d0f591c559a824919d04e792df734  tests/cases/README.rst
9f118733fc457af2e63f4828e54fa0d92b7a1fab8861227b8cce89065d978a98  tests/cases/hops/blocks.hex
3ac724fe8c5f96b5bbf1416f81be4ca98f115e0b3320419addfd4de1ca7e0cff  tests/cases/hops/expect_log.hex
557f6c1d792c48badc2eee71ac3093fd907cdd3ac39cf85dade314849ba840cf  tests/cases/hops/expect_trend.hex
e25d72643145d981f6803cc81ec58c67a969387d8ef41c1a32ca342edf4069d8  tests/cases/hops/expect_trig.hex
d1ffe1e600402d07bd3004668c3911dea68d38e20c8d5c68e86ee5619e6c4f0d  tests/cases/hops/meta.txt
ed0de7fb594b77cfa1d0a3f4c1f1ebbf41da4879df0d64613469f38325728244  tests/cases/hops/setup.hex
e25d72643145d981f6803cc81ec58c67a969387d8ef41c1a32ca342edf4069d8  tests/cases/hops/template.hex
08d7e1b79ba87e2eae51c1b6574e07a92b0ef4e0bab6b5021e537803a944d0f2  tests/cases/learn/blocks.hex
2e3f35598effcbda7bf728343d3cc1860922b598b44d0a061694b7e4de7fa9af  tests/cases/learn/expect_log.hex
a5108d07b9c6c19558623cb546bc05a89308650be924df3c27d781a999af3884  tests/cases/learn/expect_template.hex
4ce7dfb551c89493ce85f38a60d644d89ec49faf91bb2e5683eb900b07ba1d9e  tests/cases/learn/expect_trend.hex
6557bb70e55214d65a66d1bbd7808cb8702c291e141846eb33dde4869bdd12e2  tests/cases/learn/expect_trig.hex
e5d7ff513f794a2d7e45367b80c4e1ba066976fb326a07f39370726a1dc7dc32  tests/cases/learn/learn_stop.hex
0de32bf85908781a9549629caea0ca73078870189a80f0b6efea326af9261e5a  tests/cases/learn/meta.txt
b9b5dd3d049caa09a14fc4338693dc6e20c7fe07695b38ac82f0d133f3be3652  tests/cases/learn/setup.hex
2aaed03abe957101d8f0ded75584a1e73bcd070b3e47edf1a03c107e094ea078  tests/cases/learn/template.hex
e1ab24162419ef3129ae68389b51dd4dba7a0ad544dad4174070dccf57b9ef28  tests/cases/limits/blocks.hex
b3f9a8bcd3bf8d8b9a104c00fe6f1a7715721c2c12a7f27f8ef3415a4a388ec6  tests/cases/limits/expect_log.hex
935a163ade8ed0e5a3a8c3cee4e7a4159e1ae6e3aa40c65cda1d60a11fdaad38  tests/cases/limits/expect_trend.hex
61b762386eb1f06e6238586bfbe3c261eec35b94c74a25af1d6f7b35bdcc2f20  tests/cases/limits/expect_trig.hex
4d33ed406dac6f7ada422666c81779e08c1e4c3cd28ee45990604ee5db5dcf1e  tests/cases/limits/meta.txt
3dcd1f2d6e2683cb59473aa5357b59fdb4d20bb2dd35c016285f81fde8f88544  tests/cases/limits/setup.hex
61b762386eb1f06e6238586bfbe3c261eec35b94c74a25af1d6f7b35bdcc2f20  tests/cases/limits/template.hex
c9f1d2a422353d52ca4237d238371c434d22da95dab0816a5c96f795aaff6d52  tests/cases/notemplate/blocks.hex
452b7ff29b89d2cbbd6e2d7a8184af40fa4cf1ce11811b4779c7b8189772900f  tests/cases/notemplate/expect_log.hex
2f7a1cd353527000035ea0f672d7bb630f07d13ffea6f351c2552ca807978ab5  tests/cases/notemplate/expect_trend.hex
41cf7c75a282d4c367199166af92bc841fc7a6e303b23921a0141c01e6f2e14b  tests/cases/notemplate/expect_trig.hex
4d2e50f04a11eea24e9719ccf3d1504789aa212ebaf542bc25cfa9900d54fe07  tests/cases/notemplate/meta.txt
ed10a59bb5260e9ee999ebe71d38c2127785fe632cc69246a5aba2823ecb8645  tests/cases/notemplate/setup.hex
bf685a3b58cfb5f7f13dafe7d835b734b010f5325e5ee0daad4d555630e503da  tests/cases/notemplate/template.hex
ae5d15bcff012e27fa6830f4709344b50914166f1db688602608b2dc4ae56a12  tests/cases/overlap/blocks.hex
0c7bdc869044cb0b5d2644d3b99fe3dc4c2a3e82c83daffb20fe65e9fd4dd2c4  tests/cases/overlap/expect_log.hex
4fddb617aaaa7fe80bc0ffce4c24f52104a8c55f3c07b215f4a812893ccff952  tests/cases/overlap/expect_trend.hex
f09ad54a2591ee1a206c6a67cad51580483c77f2f3893310820a240a84036a6c  tests/cases/overlap/expect_trig.hex
fb1b4966f05f970d4745f2eca272b61d9d06312b0aa83824b092661c44cdb4e1  tests/cases/overlap/meta.txt
9e077c5fde8a2e7a106c8344e309696a7e32942a4b75a06933e32fd778f8280a  tests/cases/overlap/setup.hex
719607e4fe1fe7391ce12654d4b099769de6288a8e111abb5e7751efcf91c97b  tests/cases/overlap/template.hex
d6de2894eeb723ecd7b16508b2db18473979b58acd0bb2d21591b1f95d12d96d  tests/cases/readout/blocks.hex
72f98549743baad7a0211a84816c205840e715b2abf2c39ea7135b1e9ae5b02f  tests/cases/readout/expect_log.hex
8b342d8bf5884156bed2a289c75d57b0a67b319e783be25ed6e0f3b76aa8fd7c  tests/cases/readout/expect_trend.hex
983f0032ed089c434418aff1749d3b87cacebdca865605ede0d4d1c84daf3334  tests/cases/readout/expect_trig.hex
f01371006abbe8824c1276bbca9f01feda7336e15035938e377da1fce475db93  tests/cases/readout/meta.txt
24906cd7a383434fff9931ff9f5a47af4fdaafc5ae2b3ef818f5dd1e875adf94  tests/cases/readout/setup.hex
6c0f3568850f47499115b65b8e7abda744503905c6adc20d34efa3a57bb1e769  tests/cases/readout/template.hex
d73872dbe7d23d6bb88d4861cdad6688626024b20c85b923482adf33eee30c72  tests/cases/sequence/blocks.hex
007831d0db43d8871578096b39e65dfd55272abe995d185a35faad015da6e91b  tests/cases/sequence/expect_log.hex
5965e722c4f93942fc4c23b413ad676d576e34c232df45cca32db2d3043bb373  tests/cases/sequence/expect_trend.hex
9b7573233c3fa6d5b8675c7eef1484f7ebc9fc414771a8d850fd8355a0f9537b  tests/cases/sequence/expect_trig.hex
652f920a09732faab1483764f431c31f4918f378cdc0535c056af04763311f2c  tests/cases/sequence/meta.txt
418834a3da1db60bbefc6b2a2f36800fb6ebabcc756c394cea98e12a3ec67078  tests/cases/sequence/setup.hex
b2e7762cfc38393148efe9079dae71a381afa0f5bd5867981ccd23a97c16d034  tests/cases/sequence/template.hex
3a0a40bd8f45895db2bbe1a4b2fda297539f214664532096489db0c4f04f7cc5  tests/cases/tones/blocks.hex
da949577b88ec71ead152261f861f038051dfe6241ae3cfd4c0906eeb3036f40  tests/cases/tones/expect_log.hex
88e14d697893e1a4a6d83f142df88bd843ffec1fbe661187ed20cd021fb60e4a  tests/cases/tones/expect_trend.hex
b3f1de5a35dc3bb4b31ce1b3f67ddf5b39b0a4e4970f67b964adf06415f6a2e7  tests/cases/tones/expect_trig.hex
ce84751991192b91017b7fd262e8772b9f8a66c9df316e5222b0b3f9e92dbbe5  tests/cases/tones/meta.txt
6006dfb735f4e0d30807e8db9e507b505d17b9b79294e9700314c007ac310589  tests/cases/tones/setup.hex
b3f1de5a35dc3bb4b31ce1b3f67ddf5b39b0a4e4970f67b964adf06415f6a2e7  tests/cases/tones/template.hex
932d4eb03c1d49b96c609370a041ac467b7d777361f15a8c77dd5ce974a1d450  tests/cases/workload/blocks.hex
35d4a55f655e8f32da599f3b61b68e33f69bdea9cc1b3f85726b77561e4f67a3  tests/cases/workload/expect_log.hex
46f42091400c29de160c2f0f1878000b1691c09914741199c391bcd7e7421617  tests/cases/workload/expect_trend.hex
aec660ee08db8643aa5bd0867ea3c0438a74cd5bd862e4711e3d3b0591ab13fa  tests/cases/workload/expect_trig.hex
a52521cdf24060ac80b9b19687505dadbbdeb097fd2da60441521e18add71150  tests/cases/workload/meta.txt
ce3b7c21b32528c24311f5d6aa3a5c88ebeeed106bbaad540b0ade8a83fa357e  tests/cases/workload/setup.hex
2634905573c4ac1a080eb94ae89b7ecc86c1a335c74b7f0e17637bc3ac2c6860  tests/cases/workload/template.hex
cbeac988705d9c6de48590503adae48240c98478227820024dd3e51fa9d45ef0  tests/faults/trigger_valid_unreset.patch
b34a61e8dc9b20559fab0ea914e09217421fc5e771ce1cf24c042c7bd6f698a6  tests/fourstate/fourstate_tb.sv
90e0460c4a3a97bc593254b2f411aa071a3a9dfb22e44839261cc497eb1d3988  tests/lanesim/ICGx1_ASAP7_75t_R.sv
1afb914659ae4312c3582273e6fc2f87d6fd5c343e79840fd20cb4a52a5c95d3  tests/lanesim/Makefile
74d077c5f38cc1b648970e795a38e0f59f690511c882c27cddce4a066f6dd19e  tests/lanesim/fakeram_256x64.sv
002b953eb3ff900cfb43d9d4f9fe8d95edc5b3f0623491e1d9234478f75a94ba  tests/lanesim/lane_source.sv
8942bcc6aba456861cdf0018fd74143c62df28c85147003583a3e9f74b40f76c  tests/lanesim/lanesim.mk
9b89101191fbfeb2ca87e358b60bf1584c1c7e9927983d99b2331153e886ed06  tests/lanesim/lanesim_pkg.sv
454b2360fdfc058ab6bc4b993309d69b2889d696d416eeba9520a985a85d1f73  tests/lanesim/lanesim_report.py
bc717b19a3df32e5fb35cb24a5e15c82ace2da81e61499d896cf45455b365a5f  tests/lanesim/lanesim_tb.sv
dfd310af58c2146f474af735ed674c436c662c67423ec1fddadc4c5462bb3de0  tests/lanesim/netlist_probes.py
d9b9b247c99827fdeeff081fad89c0ccc615274dd16bf39c81ca1098d4882e74  tests/scan/break_chain.py
c81575b5b04cd89d8fa5bfc648e4b6a0da8bbbc7b0633ed65a721257186a12ed  tests/scan/clock_gate_cell.v
e5c62b044eee0d4f01fb48bbac78adbddb90c84796442f67c67b8136df283a57  tests/scan/fakeram_256x64.v
391ff338d2e36fb0ad4520add6b293d01c26e1ab5f17035f743ba2e043684a1d  tests/scan/scan_flush_main.cpp
cfb169c96153ba135750b37a90c14f3b68345a2f5446ba6a0283b96f26c56aca  tests/scan/scan_flush_top.sv
7fa7f5081db8e94e78b1e67701783bbec15c55450f67b9d08a0192f809b53f7b  tests/unit/compare/Makefile
6520b99d13268c29d70a535cfefc120c8dc9c6a2a597329385445c2cbb697515  tests/unit/compare/clock_gate_model.sv
c7c2693426f8365215384ae17d709791b14d91e0284d098a9db012b92afdb9d6  tests/unit/compare/compare_tb.sv
ed90ae21a4c4a8875202b38b4b296f0477c9a6c9e636ca740b3adc6756cfd57f  tests/unit/compare/sram_model.sv
976ef27a0ce8d2d78b7db8a8c92054ee6a7a50d042cbf8f2f596b884804f5d2b  tests/unit/compare/trend_log_tb.sv
7790da57f5902bae6d58972f9e488d202b36d80ccfa72f0a7a83f5250c05a15c  tests/unit/fit/Makefile
8fc00ebd19c555da3765852b1b916593985fdb1184ec34ab4c7be6d4a5844f9f  tests/unit/fit/fit_tb.sv
0e7a20dbbb69e23b2015000ac692f66c73b382aee3ea6da57b2516b25af1f82f  tests/unit/front/Makefile
622b8e654976a5c1728e3a29522eb47ad7329099db2c62b7edef6c708a10a9d0  tests/unit/front/crossing_detect_tb.sv
08152b3bbb5dbcff1a1b687442bce268833a89688f76100f60afa1e77453d88f  tests/unit/front/crossing_interp_tb.sv
2cb9e198218996698421e80beac88766be586dcf9c958d3c4c68aea7d0dd399a  tests/unit/front/crossing_time_tb.sv
6077b467bccf36a04820f328afa03f0c5bdc7a0e93482c744467addca2869b7b  tests/unit/front/freq_recip_tb.sv
54797ae8610f338494b00c39cf78828587f220ff56a9f9e39709f35ee20089e3  tests/unit/front/pipe_delay_tb.sv
17795eba5f11dd04b79caf27a24b1e0196ce46bd70a500e898b43d326d53ad56  tests/unit/lane/Makefile
77e4153baa2c1b0059f092e0afa19230a650ca16ea11a3ef232d13c06acefea1  tests/unit/lane/lane_tb.sv
eab574ad9e06511b76de5d0cd5ff19a1bf06cb96fe228b2889bb047ecfa8bfc8  tests/unit/lane/sync_bit_path.sv
2634a4c1d5530ec7bf0ad547a7b79371ddb2301736a7cfaad0eb94041e8c90fe  tests/unit/ring/Makefile
ea0fa17c6b4af07eb84a064f3f3bb77735b9114b26e7d7e792c3ec41a7e53b88  tests/unit/ring/clock_gate_model.sv
1d88325a62b192ff7cec6ec7f449ac7b57f7d10f6de9ee1ebeb93e9c5a4e53df  tests/unit/ring/ring_tb.sv
6b6dd5dacc2d050a95746266f5bfb8940d724d883e98419b74aaa8b897bbaac5  tests/unit/ring/sync_bit_model.sv
