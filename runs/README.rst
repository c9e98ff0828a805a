Runs
====

Each row is a run that reached a stage and decided something. Slack is at SS with the
grade (5% OCV with 4% aging, 714 ps, 25 ps setup uncertainty) unless the row says
otherwise. Up to release 1.0 the grade put the aging on late data delays alone (late clock
1.05); from slice run K and top run 52 it puts it on every late delay, clock included
(1.092, design review row L12). Layout figures before extraction are the layout tool's estimate. A record of each
run, with the paths or report lines behind it, is in the file named in the first column.

.. csv-table::
   :header: "Record", "Commit", "Level", "Stage", "WNS ps", "TNS ps", "Hold ps", "Overflow", "DRC", "Cells", "Area um2"
   :widths: 16, 10, 6, 10, 8, 8, 7, 9, 7, 7, 7

   "slice_layout.rst, run 0", "c203079", "slice", "route", "+7.8 (estimate)", "0", "+2.0", "", "0", "76,030", "10,980"
   "slice_layout.rst, run A", "c203079 and working tree", "slice", "route", "+21.4 (estimate)", "0", "+6.4", "", "0", "75,324", "10,930"
   "slice_layout.rst, run D", "working tree before 9c80780", "slice", "final, extracted", "+31.0", "0", "+3.4", "0", "0", "76,878", "11,012"
   "slice_layout.rst, sign-off 1", "working tree before 9c80780", "slice", "sign-off, run E", "+32.5", "", "-0.06", "", "0", "76,878", "11,012"
   "slice_layout.rst, run F and G", "9c80780", "slice", "final, extracted", "+18.5", "0", "+4.2", "0", "0", "80,232", "11,106"
   "slice_layout.rst, sign-off 2", "9c80780", "slice", "sign-off, run F", "+8.8", "0", "+3.6", "", "0", "80,232", "11,106"
   "slice_signoff.rst", "9c80780", "slice", "sign-off, recorded, SIGNOFF PASS", "+8.8", "0", "+3.6", "", "0", "80,232", "11,106"
   "slice_layout.rst, run H, before the change", "39be952, placement of run G", "slice", "route, extracted", "+18.7", "0", "+4.8", "0", "0", "80,232", "11,106"
   "slice_layout.rst, run H", "21c028f, placement of run G", "slice", "final, extracted", "+20.3", "0", "+7.2", "0", "0", "80,097", "11,148"
   "slice_layout.rst, run H", "21c028f, placement of run G", "slice", "sign-off of run H, slack, electrical and clocks", "+11.2", "", "+3.6", "", "", "80,097", "11,148"
   "top_layout.rst, run 0", "c203079", "top", "place", "-875.6", "-256,600", "+9.9", "", "", "114,207", "18,058"
   "top_layout.rst, run 2", "working tree before fe576d8", "top", "place", "-111.5", "-16,100", "+8.4", "", "", "111,139", "17,969"
   "CI, make ci on a clean clone", "ce490b4", "top", "place", "-28.3", "-333", "+9.5", "", "", "110,324", ""
   "top_layout.rst, run 8 and 13", "5810666, ea31ab1", "top", "place", "-21.4", "-210", "+9.7", "", "", "110,319", "17,973"
   "top_layout.rst, run 8", "5810666, ea31ab1", "top", "clock tree", "-168.9", "-5,800", "-40.3", "", "", "135,766", "20,324"
   "top_layout.rst, run 8", "5810666, ea31ab1", "top", "global route", "-268", "-160,600", "-99", "0 over full, 52,580 edges over 75%", "", "", ""
   "top_layout.rst, run 8", "5810666, ea31ab1", "top", "detailed route, stopped", "", "", "", "", "about 30,000", "", ""
   "top_layout.rst, run 18", "patch on 5810666, applied in cbc8b00", "top", "place", "-92.1", "-3,600", "+9.4", "", "", "110,032", "17,926"
   "top_layout.rst, run 18", "patch on 5810666, applied in cbc8b00", "top", "clock tree", "-104.4", "-17,800", "-43.2", "", "", "134,367", "20,200"
   "top_layout.rst, run 19", "d952a4a", "top", "place", "-71.6", "-4,855", "+10.2", "", "", "115,066", "18,488"
   "top_layout.rst, run 19", "d952a4a", "top", "clock tree", "-117.3", "-13,552", "+3.4", "", "", "116,253", "18,689"
   "top_layout.rst, run 19", "d952a4a", "top", "final, extracted", "-133.9", "-25,921", "-80.8", "0 over full, 55,182 edges over 75%", "0", "135,049", "20,826"
   "top_signoff.rst", "d952a4a, configuration of 0e9d855", "top", "sign-off of run 19, stopped in drc", "-128.3", "-19,950", "-77.1", "", "not reached", "135,049", "20,826"
   "top_layout.rst, run 24", "46bad4b", "top", "cts", "-94.3", "-26,394", "+1.2", "", "", "", ""
   "top_layout.rst, run 24", "46bad4b", "top", "detailed route", "", "", "", "153% near the south margin", "2,539", "", ""
   "top_layout.rst, run 25", "working tree before 5a1e87a", "top", "detailed route", "-362.1 (estimate)", "-164,725", "-11.2 (estimate)", "", "43,705", "143,800", "21,451"
   "top_layout.rst, run 26", "working tree before 5a1e87a", "top", "detailed route, stopped", "", "", "", "", "about 42,000", "", ""
   "top_layout.rst, run 27a", "working tree before 5a1e87a", "top", "detailed route, stopped", "", "", "", "", "19,699", "", ""
   "top_layout.rst, run 27b", "working tree before 5a1e87a", "top", "detailed route, stopped", "", "", "", "", "24,465", "", ""
   "top_layout.rst, run 28", "working copy of 2919939", "top", "detailed route, stopped", "", "", "", "", "20,675", "", ""
   "ci.rst, fifth run", "2919939", "top", "route, estimate", "-215.8 (estimate)", "-201,219", "+1.5 (estimate)", "", "14,463", "131,765", ""
   "top_layout.rst, run 29", "23b8132", "top", "final, extracted", "-82.4", "-6,273", "-55.9", "no area over what detailed routing fills", "0", "125,238", "19,953"
   "top_signoff.rst, run 29", "23b8132, configuration of 72b087e", "top", "sign-off of run 29, partial", "-66.9 (report)", "", "-68.5 (report)", "", "not run", "125,238", "19,953"
   "top_signoff.rst, run 29, whole", "23b8132, configuration of 25df025", "top", "sign-off of run 29, stopped in drc", "-66.9", "-4,956", "-68.5", "", "84 of 432 windows", "125,238", "19,953"
   "top_layout.rst, run 30", "working copy before b9a9d45", "top", "final, extracted", "-76.9", "-5,505", "-10.5", "", "0", "120,638", "19,638"
   "top_layout.rst, run 31", "working copy before b9a9d45", "top", "final, extracted", "-55.0", "-3,068", "-9.6", "", "0", "122,234", "19,657"
   "top_layout.rst, run 33", "working copy before b9a9d45", "top", "final, extracted", "-75.8", "-2,608", "+1.0", "", "0", "121,432", "19,728"
   "top_layout.rst, run 35", "b9a9d45", "top", "final, extracted", "-58.4", "-2,450", "-10.3", "", "0", "121,785", "19,706"
   "ci.rst, rehearsal of 1e01056", "1e01056", "top", "route, extracted", "-66.2", "-2,842", "-3.0", "", "0", "122,011", "19,658"
   "top_signoff.rst, run 35", "b9a9d45, configuration of 1e01056", "top", "whole sign-off of run 35, SIGNOFF FAIL on two stale rows and record", "-75.0", "-2,629", "-5.7", "", "0", "121,785", "19,706"
   "top_signoff.rst, run 35, recorded", "b9a9d45, configuration of 365407c", "top", "whole sign-off of run 35, SIGNOFF OPEN", "-75.0", "-2,629", "-5.7", "", "0", "121,785", "19,706"
   "handoff.rst", "0b33ca4 on the layout of run 35", "top", "grade reports from the final database", "-64.5", "-2,436", "-11.9", "", "", "121,785", "19,706"
   "eco.rst, run 43", "2729f32", "top", "route, extracted", "+41.7", "0", "+5.2", "", "0", "119,090", "19,136"
   "eco.rst, run 43", "977f81f on the route of run 43", "top", "ECO, extracted", "+41.1", "0", "+5.2", "", "0", "119,299", "19,161"
   "top_rtl_rev2.rst", "3ddb0f2", "top", "synthesis, RTL for floorplan revision 2", "+64.0 (estimate)", "0", "", "", "", "78,844", "14,761"
   "top_layout.rst, run 37", "2729f32 (working copy)", "top", "global route before the tree", "-75.0 (estimate)", "", "", "123,157 tracks, 3.8% of the die", "", "111,434", ""
   "top_layout.rst, run 38", "2729f32 (working copy)", "top", "global route before the tree", "-62.1 (estimate)", "", "", "35,766 tracks, 1.1%", "", "113,429", ""
   "top_layout.rst, run 39", "2729f32 (working copy)", "top", "global route before the tree", "-85.8 (estimate)", "", "", "58,353 tracks, 2.2%", "", "115,369", ""
   "top_layout.rst, runs 40 and 41", "2729f32 (working copy)", "top", "placement, stopped at legalization", "", "", "", "", "", "", ""
   "top_layout.rst, run 42", "2729f32 (working copy)", "top", "global route before the tree", "+2.5 (estimate)", "", "", "5,434 tracks, 0.7%", "", "123,354", ""
   "top_layout.rst, run 43", "2729f32", "top", "global route before the tree", "+5.5 (estimate)", "", "", "1,492 tracks, 0.1%", "", "124,441", ""
   "top_layout.rst, run 44", "2729f32 (working copy)", "top", "global route before the tree", "-13.4 (estimate)", "", "", "11,638 tracks, 1.3%", "", "123,637", ""
   "top_layout.rst, run 45", "2729f32 (working copy)", "top", "route, extracted", "+23.2", "0", "+5.8", "", "0", "", ""
   "top_layout.rst, run 46", "30345b1 (working copy)", "top", "route, extracted", "+22.7", "0", "+6.1", "", "0", "", ""
   "slice_layout.rst, run I", "ee4ce79 and 77d05ad", "slice", "final, extracted", "+18.0", "0", "+5.0", "", "0", "79,433", ""
   "top_layout.rst, run 47", "ee4ce79 and 77d05ad", "top", "final, extracted", "+17.4", "0", "+7.1", "", "0", "127,352", "20,608"
   "top_layout.rst, run 48", "68e03a6 and 053dde9", "top", "final, extracted", "+18.2", "0", "+6.5", "", "0", "125,792", "20,709"
   "top_layout.rst, run 49", "5118207, clean clone", "top", "final, extracted", "+1.2", "0", "+7.3", "", "0", "128,081", "20,861"
   "top_layout.rst, run 50", "5118207 with the trunk rule on M5 to M7", "top", "stage after routing, extracted", "-3.3", "", "+7.1", "", "0", "", ""
   "slice_layout.rst, run J", "9761faa, dde2130 (release build)", "slice", "final, extracted", "+17.4", "0", "+11.6", "", "0", "81,384", "11,190"
   "top_layout.rst, run 51", "9761faa, dde2130 (release build)", "top", "final, extracted", "+9.8", "0", "+7.7", "", "0", "126,629", "20,648"
   "top_layout.rst, run 51", "9761faa (working build folder)", "top", "sign-off of run 51, slack, electrical and corners", "+12.2", "", "+7.3", "", "", "126,629", "20,648"
   "release.rst, repeat", "8d1145e, clean clone, replacement machine", "slice", "make signoff, SIGNOFF PASS", "+16.2", "0", "+11.2", "", "0", "81,384", "11,190"
   "release.rst, repeat", "8d1145e, clean clone, replacement machine", "top", "make signoff, SIGNOFF PASS", "+12.2", "0", "+7.3", "", "0", "126,629", "20,648"
   "slice_layout.rst, run K", "b0443fe (working build folder)", "slice", "final, extracted, corrected grade", "+6.0", "0", "+11.1", "", "0", "84,138", "11,374"
   "top_layout.rst, run 51 under the corrected grade", "release 1.0 layout", "top", "final database read again", "-11.4", "-117", "+1.4", "", "", "126,629", "20,648"
   "top_layout.rst, run 52", "8ec79ac (working build folder)", "top", "route, extracted", "-111.1", "-8,483", "-5.5", "23,812 tracks", "39", "131,846", "21,045"
   "top_layout.rst, run 53", "8ec79ac without the port-stage branch", "top", "global route", "", "", "", "23,425 tracks", "", "", ""
   "top_layout.rst, run 54", "fc31456 (working build folder)", "top", "final, extracted", "+11.3", "0", "+6.8", "17,268 tracks at global route", "0", "127,454", "20,852"
   "release.rst, first candidate", "294418e, clean clone (top run 54)", "top", "whole sign-off, SIGNOFF FAIL on IR (VSS 2.71%)", "+18.3", "", "+6.4", "", "0", "127,454", "20,852"
   "top_layout.rst, run 55", "07fd032 (working build folder)", "top", "final, extracted", "+4.1", "0", "+7.2", "16,642 tracks at global route", "0", "128,188", "20,891"
   "release.rst, second candidate", "07fd032, clean clone", "slice", "make signoff, SIGNOFF PASS", "+6.6", "0", "+10.3", "", "0", "84,138", "11,374"
   "release.rst, second candidate", "07fd032, clean clone", "top", "make signoff, SIGNOFF FAIL on the port-register bound (36.5 against 35.7 ps)", "+6.9", "0", "+7.3", "", "0", "128,188", "20,891"
   "top_layout.rst, run 56", "133b1b4 (working build folder)", "top", "final, extracted", "+9.2", "0", "+7.1", "", "0", "127,872", "20,861"
   "release.rst, release 1.1", "8807777, clean clone (slice run K, top run 56)", "slice", "make signoff, SIGNOFF PASS", "+6.6", "0", "+10.3", "", "0", "84,138", "11,374"
   "release.rst, release 1.1", "8807777, clean clone (slice run K, top run 56)", "top", "make signoff, SIGNOFF PASS", "+14.6", "0", "+6.8", "", "0", "127,872", "20,861"

Slack is the worst setup and hold slack over SS and FF where the stage is extracted. TNS is in ps.
Cell area is in um2, without fill and taps. A blank field was not measured in that run.
