set synthesized_cell_area 7012.12
set flop_count 13126
set scan_flop_growth [expr {0.3645 - 0.2916}]
set cell_area [expr {$synthesized_cell_area + $flop_count * $scan_flop_growth}]

set macro_count 12
set macro_width 33.25
set macro_height 46.8
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

set utilization 0.50
set aspect_ratio 1.6
set height_step 2.16
set site_width 0.054

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
