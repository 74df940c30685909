# npd_tile floorplan with the wrong starting utilization

set utilization 0.70
