name,figure,value
aisne_dmc,cell_area_um2,790879
aisne_dmc,core_area_um2,4.11886e+06
aisne_dmc,die_area_um2,4.21134e+06
aisne_dmc,hold_slack_ns,0.01356
aisne_dmc,period_ns,7.1428
aisne_dmc,power_mw,33.2017
aisne_dmc,setup_slack_ns,0.294476
