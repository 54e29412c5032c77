name,figure,value
oeiras_iommu,bench_hit_latency_cycles,7
oeiras_iommu,bench_hits_per_kcycle,2000
oeiras_iommu,cell_area_um2,14571.5
oeiras_iommu,core_area_um2,51006.6
oeiras_iommu,die_area_um2,53643.6
oeiras_iommu,excepted_endpoints,10
oeiras_iommu,exceptions,9
oeiras_iommu,hold_slack_ns,0.003417
oeiras_iommu,max_delays_ns,3
oeiras_iommu,period_ns,1
oeiras_iommu,power_mw,150.425
oeiras_iommu,setup_slack_ns,0.006546
oeiras_iommu,synth_cells,82648
oeiras_iommu,timed_endpoints,92982
oeiras_iommu,wire_length_um,987643
