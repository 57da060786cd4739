run,rtl,stage,engines,cells,area_um2,setup_slack_ps,tns_ps,hold_slack_ps,overflow,drc,record
synth-4,8155a21,synthesis,4,53025,10992.9,-62.7,-3779.8,,,,first_synthesis.rst
synth-3,8155a21,synthesis,3,40283,8376.0,-56.1,-555.4,,,,first_synthesis.rst
place-1,8155a21,detailed placement,4,55923,12463,115.5,0.0,0.55,0,,first_placement.rst
place-engine-regions,8155a21,detailed placement,4,,12527,81.1,0.0,-1.59,0,,first_placement.rst
place-engine-csr-regions,8155a21,detailed placement,4,,12543,50.8,0.0,1.73,0,,first_placement.rst
place-2,38c54f2,detailed placement,4,55880,12467,102.1,0.0,1.83,0,,first_placement.rst
