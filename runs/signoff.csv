name,figure,value
oeiras_iommu,bench_hit_latency_cycles,7
oeiras_iommu,bench_hits_per_kcycle,2000
oeiras_iommu,cell_area_um2,15049.5
oeiras_iommu,core_area_um2,50990.3
oeiras_iommu,die_area_um2,53635.2
oeiras_iommu,excepted_endpoints,10
oeiras_iommu,exceptions,10
oeiras_iommu,hold_slack_ns,-0.004149
oeiras_iommu,max_delays_ns,3
oeiras_iommu,period_ns,1
oeiras_iommu,power_mw,149.41
oeiras_iommu,setup_slack_ns,-0.040198
oeiras_iommu,synth_cells,81920
oeiras_iommu,timed_endpoints,75070
oeiras_iommu,wire_length_um,900376
