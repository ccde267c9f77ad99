run,level,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow_tracks,drc_count,area_um2
001-place-four-lanes,vaa,uncommitted,placement,0.85,0.0,,,,1365344
002-bank-channel-congestion first pass settings,vaa,uncommitted,global route,0.90,0.0,0.10,443,,1403051
002-bank-channel-congestion margin closed,vaa,uncommitted,global route,0.97,0.0,0.10,306,,1404076
002-bank-channel-congestion 100 um channels,vaa,uncommitted,global route,0.83,0.0,0.10,2,,1403265
003-routed-block,vaa,uncommitted,routed and extracted,0.87,0.0,0.07,1,0,1403265
003-routed-block sign-off slack and electrical,vaa,uncommitted,sign-off quick,0.274,0.0,0.061,1,0,1403265
004-output-stage-rebuild,vaa,uncommitted,routed and extracted,0.61,0.0,0.07,0,0,1401541
004-output-stage-rebuild sign-off slack and electrical,vaa,uncommitted,sign-off quick,0.612,0.0,0.054,0,0,1401541
005-signoff-first-layout,vaa,uncommitted,sign-off whole,0.274,0.0,0.061,1,0,1403265
006-macro-gap,vaa,uncommitted,routed and extracted,0.95,0.0,0.06,0,0,1403290
007-signoff-final-layout,vaa,uncommitted,sign-off whole,0.339,0.0,0.064,0,0,1403290
009-signoff-release,vaa,b183352,signed off (make signoff from a clean clone),0.339,0.0,0.064,0,0,1403290
010-correlation run A,vaa,f6d7429,routed with ECO and extracted,0.52,0.0,0.13,,0,1433808
010-correlation run A sign-off slack and electrical,vaa,f6d7429,sign-off quick,0.525,0.0,0.092,,0,1433808
010-correlation run B,vaa,aace137,routed with ECO and extracted,0.97,0.0,0.12,0,0,1442596
010-correlation run B sign-off slack and electrical,vaa,aace137,sign-off quick,0.971,0.0,0.119,0,0,1442596
011-supply-pins run C,vaa,b69ebe9,routed with ECO and extracted,0.98,0.0,0.12,0,0,1441347
011-supply-pins run C sign-off layout and timing,vaa,b69ebe9,sign-off quick,0.974,0.0,0.119,0,0,1441347
012-fill-and-density,vaa,4bb2550,signed off (make signoff --record from a clean clone),0.974,0.0,0.119,0,0,1441349
013-release,vaa,26bf4b1,release 1.0 (make signoff --release from a clean clone),0.974,0.0,0.119,0,0,1441349
014-top-metal-density-supply-models,vaa,4bec9be,signed off (make signoff --record from a clean clone),0.974,0.0,0.119,0,0,1441349
015-release-1.1,vaa,ab31d90,release 1.1 (make signoff --release from a clean clone),0.974,0.0,0.119,0,0,1441349
016-vaa140-closure layout A,vaa140,a1ecd5d,sign-off slack (fill: -0.002 at the flow),0.197,0.0,0.135,,0,1466048
016-vaa140-closure layout B,vaa140,9460742,sign-off slack (fill: +0.265 at the flow),0.267,0.0,0.074,,0,1462251
017-record-both-grades,vaa,0104686,signed off (make signoff --record from a clean clone),0.974,0.0,0.119,0,0,1441349
017-record-both-grades,vaa140,0104686,"sign-off, faults mended in 30972d8 and 6dfe9e5 (make signoff --record from a clean clone)",0.267,0.0,0.074,0,0,1462251
018-release-1.2,vaa,3b85cf3,release 1.2 (make signoff --release from a clean clone),0.974,0.0,0.119,0,0,1441349
018-release-1.2,vaa140,3b85cf3,release 1.2 (make signoff --release from a clean clone),0.267,0.0,0.074,0,0,1462251
019-eco1,vaa_eco1,0a780eb,"ECO 1 routed and signed off, all but record (working build)",0.974,0.0,0.120,0,0,1441810
019-eco1,vaa140_eco1,0a780eb,"ECO 1 routed and signed off, all but record (working build)",0.274,0.0,0.074,0,0,1462688
020-record-four-levels,vaa,0a780eb,"rebuilt byte for byte as release 1.2; sign-off stopped for want of memory (four side by side)",,,,,,1441349
020-record-four-levels,vaa140,0a780eb,"rebuilt byte for byte as release 1.2; sign-off stopped for want of memory (four side by side)",,,,,,1462251
020-record-four-levels,vaa_eco1,82e7c67,signed off with --record in the clean clone,0.974,0.0,0.120,0,0,1441810
020-record-four-levels,vaa140_eco1,82e7c67,signed off with --record in the clean clone,0.274,0.0,0.074,0,0,1462688
021-release-1.3,vaa,dac9a16,release 1.3 (make signoff --release from a clean clone),0.974,0.0,0.119,0,0,1441349
021-release-1.3,vaa140,dac9a16,release 1.3 (make signoff --release from a clean clone),0.267,0.0,0.074,0,0,1462251
021-release-1.3,vaa_eco1,dac9a16,release 1.3 (make signoff --release from a clean clone),0.974,0.0,0.120,0,0,1441810
021-release-1.3,vaa140_eco1,dac9a16,release 1.3 (make signoff --release from a clean clone),0.274,0.0,0.074,0,0,1462688
022-eco2-trials tree nets routed whole,vaa_eco2,uncommitted,routed (flow timing),0.82,0.0,0.03,0,,1465658
022-eco2-trials second trial sign-off,vaa_eco2,uncommitted,signed off at the release bars (DRC failed),0.997,0.0,0.099,0,8,1466716
023-record-eco2,vaa_eco2,75dc99e,signed off with --record in the clean clone,0.993,0.0,0.118,0,0,1466716
023-record-eco2,vaa140_eco2,75dc99e,signed off with --record in the clean clone,0.290,0.0,0.066,0,0,1487594
024-release-1.4-attempt,vaa,05e5982,make signoff --release from a clean clone (passed),0.974,0.0,0.119,0,0,1441349
024-release-1.4-attempt,vaa140,05e5982,make signoff --release from a clean clone (faults: disk full),0.267,0.0,0.074,0,0,1462251
024-release-1.4-attempt,vaa_eco1,05e5982,make signoff --release from a clean clone (passed),0.974,0.0,0.120,0,0,1441810
024-release-1.4-attempt,vaa140_eco1,05e5982,make signoff --release from a clean clone (passed),0.274,0.0,0.074,0,0,1462688
024-release-1.4-attempt,vaa_eco2,05e5982,make signoff --release from a clean clone (passed),0.993,0.0,0.118,0,0,1466716
024-release-1.4-attempt,vaa140_eco2,05e5982,make signoff --release from a clean clone (passed),0.290,0.0,0.066,0,0,1487594
025-release-1.4,vaa,df90cf2,release 1.4 (make signoff --release from a clean clone),0.974,0.0,0.119,0,0,1441349
025-release-1.4,vaa140,df90cf2,release 1.4 (make signoff --release from a clean clone),0.267,0.0,0.074,0,0,1462251
025-release-1.4,vaa_eco1,df90cf2,release 1.4 (make signoff --release from a clean clone),0.974,0.0,0.120,0,0,1441810
025-release-1.4,vaa140_eco1,df90cf2,release 1.4 (make signoff --release from a clean clone),0.274,0.0,0.074,0,0,1462688
025-release-1.4,vaa_eco2,df90cf2,release 1.4 (make signoff --release from a clean clone),0.993,0.0,0.118,0,0,1466716
025-release-1.4,vaa140_eco2,df90cf2,release 1.4 (make signoff --release from a clean clone),0.290,0.0,0.066,0,0,1487594
026-eco3 first trial,vaa_eco3,uncommitted,routed (flow timing),0.96,0.0,0.12,0,,1466716
026-eco3 first trial,vaa140_eco3,uncommitted,routed (flow timing),0.29,0.0,0.07,0,,1487594
026-record-eco3,vaa_eco3,1827388,signed off with --record in the clean clone,0.993,0.0,0.118,0,0,1466716
026-record-eco3,vaa140_eco3,1827388,signed off with --record in the clean clone,0.290,0.0,0.066,0,0,1487594
027-release-1.5,vaa_eco3,17fbb77,release 1.5 (make signoff-vaa_eco3 signoff-vaa140_eco3 --release from a clean clone),0.993,0.0,0.118,0,0,1466716
027-release-1.5,vaa140_eco3,17fbb77,release 1.5 (make signoff-vaa_eco3 signoff-vaa140_eco3 --release from a clean clone),0.290,0.0,0.066,0,0,1487594
028-eco4 trial checks,vaa_eco4,uncommitted,routed (flow timing); crossings equiv rtl frozen passed,0.96,0.0,0.12,0,,1466716
028-eco4 trial checks,vaa140_eco4,uncommitted,routed (flow timing); crossings equiv rtl frozen passed,0.29,0.0,0.07,0,,1487594
028-record-eco4,vaa_eco4,e5873c8,--record in the clean clone; 30 passed; faults failed on a misnamed check,0.993,0.0,0.118,0,0,1466716
028-record-eco4,vaa140_eco4,e5873c8,--record in the clean clone; 30 passed; faults failed on a misnamed check,0.290,0.0,0.066,0,0,1487594
029-release-1.6,vaa_eco4,c1a0563,release 1.6 (make signoff-vaa_eco4 signoff-vaa140_eco4 --release from a clean clone),0.993,0.0,0.118,0,0,1466716
029-release-1.6,vaa140_eco4,c1a0563,release 1.6 (make signoff-vaa_eco4 signoff-vaa140_eco4 --release from a clean clone),0.290,0.0,0.066,0,0,1487594
