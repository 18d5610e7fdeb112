# Healthy-result filter picture

set eco_dir build/eco/faults_only
set change_connections eco/faults_only/connections.txt
set picture_file runs/layout-2.1.png
source flow/change_picture.tcl
