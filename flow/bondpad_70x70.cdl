* Bond pad: metal only, one terminal
.SUBCKT bondpad_70x70 pad
.ENDS bondpad_70x70
