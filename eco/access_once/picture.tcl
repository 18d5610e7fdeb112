# Acknowledged-access picture

set eco_dir build/eco/access_once
set change_connections eco/access_once/connections.txt
set picture_file runs/layout-2.2.png
source flow/change_picture.tcl
