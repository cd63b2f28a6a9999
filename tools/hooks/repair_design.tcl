# laypnr leaves the nets of ports under case analysis unbuffered unless asked, and scan_en drives every scan flop
repair_design -case_ports
