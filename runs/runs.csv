run,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,cell area (um2),record
