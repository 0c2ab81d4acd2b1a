run,commit,n_taps,stage,wns_core_ps,tns_core_ps,wns_ctrl_ps,hold_ps,overflow,drc,cell_area_um2,die_um,power_mw,std_cell_power_mw
place-01,941da7c,5,placement,-42.4,-817.8,35.9,-7.6,,,9128.5,254.8 x 182.0,,
place-02,32a0998,3,placement,-13.1,-279.1,76.7,-7.6,,,7100.5,242.3 x 173.1,,
route-01,1505f08,3,sign-off,24.7,0,,7.7,0,88,7795.2,242.3 x 173.1,,
route-02,70341f5,3,sign-off,25.3,0,,8.5,0,0,7788.3,242.3 x 173.1,,
signoff-01,ec9c0ba,3,sign-off,25.3,0,,8.5,0,0,7788.3,242.3 x 173.1,,
release-1.1,504a2f0,3,sign-off,37.7,0,,7.9,0,0,7869.7,242.3 x 173.1,,
release-1.2,54ead51,3,sign-off,37.7,0,,7.9,0,0,7869.7,242.3 x 173.1,,
compact-01,b3fd9f4,3,placement,-12.8,-127.5,29.5,-9.1,,,,216.6 x 154.7,,
compact-02,b3fd9f4,3,sign-off,25.8,0,,7.6,0,0,7875.4,216.6 x 154.7,,
compact-03,8a8a061,3,sign-off,25.8,0,,7.8,0,0,7875.4,216.6 x 154.7,,
release-1.3,554003d,3,sign-off,25.8,0,,7.8,0,0,7875.4,216.6 x 154.7,,
fast-01,8b3ad22,3,placement,-71.2,-6853.4,33.0,-7.5,,,,242.3 x 173.1,,
fast-02,8b3ad22,3,clock tree,-13.7,-18.6,20.9,10.0,,,,242.3 x 173.1,,
fast-03,0f6b0e4,3,sign-off,41.5,0,,7.4,0,0,7928.0,242.3 x 173.1,,
fast-04,0f6b0e4,3,sign-off,44.1,0,,6.3,0,0,7841.3,242.3 x 173.1,,
release-1.4,de66def,3,sign-off,44.1,0,,6.3,0,0,7841.3,242.3 x 173.1,,
lp-01,9548a1a,3,route,25.6,0,28.8,7.5,0,,,242.3 x 173.1,40.09,19.01
lp-02,9548a1a,3,route,14.7,0,28.6,8.3,0,,,242.3 x 173.1,39.90,18.82
lp-03,54c3284,3,route,-2.3,-4.2,24.4,9.6,0,,,242.3 x 173.1,38.33,17.25
lp-04,54c3284,3,sign-off,22.6,0,,5.3,0,0,8017.3,242.3 x 173.1,37.09,16.01
release-1.5,5ebc7d0,3,sign-off,22.6,0,,5.3,0,0,8017.3,242.3 x 173.1,37.09,16.01
5tap-01,d282846,5,clock tree,-35.2,-2362.3,7.3,10.0,,,,254.4 x 181.7,,
5tap-02,d282846,5,clock tree,-20.5,-435.9,29.4,10.0,,,,254.4 x 181.7,,
5tap-03,d282846,5,clock tree,9.0,0,37.2,10.0,,,,254.4 x 181.7,,
5tap-04,d282846,5,route,15.7,0,,9.0,0,0,,254.4 x 181.7,,
5tap-05,d282846,5,route,18.5,0,,5.3,0,0,,254.4 x 181.7,,
5tap-06,bd6d672,5,sign-off,26.8,0,,7.9,0,0,10615.6,254.4 x 181.7,42.53,21.45
release-1.6,a8b4956,5,sign-off,26.8,0,,7.9,0,0,10615.6,254.4 x 181.7,42.53,21.45
gap-01/pnc,98a946d,3,sign-off,25.0,0,,7.9,0,0,7972.5,242.3 x 173.1,61.69,
gap-01/pnc_eco1,98a946d,3,sign-off,25.0,0,,5.0,0,0,7972.5,242.3 x 173.1,61.69,
gap-01/pnc_compact,98a946d,3,sign-off,10.6,0,,9.5,0,0,7842.3,216.6 x 154.7,61.13,
gap-01/pnc_fast,98a946d,3,sign-off,27.3,0,,8.6,0,0,7841.0,242.3 x 173.1,69.09,
gap-01/pnc_lp,98a946d,3,sign-off,25.1,0,,8.6,0,0,8077.1,242.3 x 173.1,36.97,15.89
gap-01/pnc_5tap,98a946d,5,sign-off,23.7,0,,7.5,0,0,10488.9,254.4 x 181.7,42.66,
