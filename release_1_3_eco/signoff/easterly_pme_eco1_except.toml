# Cells that the wake resend ECO removes from release 1.0's layout
# Written by eco/frozen_except.py from the final DEFs of both. The flow repeats exactly,
# so the list holds for every rebuild, and a change to the ECO that removes other cells
# fails the frozen check until the list is written again.
[frozen]
except = [
  '_83057_',
  '_83058_',
  '_83059_',
  '_83060_',
  '_83069_',
  '_83082_',
  '_83093_',
  '_83094_',
  '_83095_',
  '_83096_',
  '_83097_',
  '_83107_',
  '_83108_',
  '_83109_',
  '_83110_',
  '_83111_',
  '_83119_',
  '_83120_',
  '_83121_',
  '_83122_',
  '_83123_',
  '_83124_',
  '_83132_',
  '_83146_',
  '_83147_',
  '_83148_',
  '_83149_',
  '_83157_',
  '_83158_',
  '_83159_',
  '_83160_',
  '_83161_',
  '_83170_',
  '_83171_',
  '_83179_',
  '_83180_',
  '_83181_',
  '_83182_',
  '_83183_',
  '_83191_',
  '_83192_',
  '_83200_',
  '_83201_',
  '_83202_',
  '_83203_',
  '_83204_',
  '_83212_',
  '_83221_',
  '_83222_',
  '_83223_',
  '_83225_',
  '_83226_',
  '_83227_',
  '_83229_',
  '_83230_',
  '_83231_',
  '_83232_',
  '_83234_',
  '_83235_',
  '_83236_',
  '_83237_',
  '_83240_',
  '_83246_',
  '_83249_',
  '_83251_',
  '_83252_',
  '_83253_',
  '_83259_',
  '_83260_',
  '_83261_',
  '_83262_',
  '_83269_',
  '_83270_',
  '_83277_',
  '_83278_',
  '_83285_',
  '_83286_',
  '_83293_',
  '_83294_',
  '_83301_',
  '_83302_',
  '_83309_',
  '_83310_',
  '_83317_',
  '_83318_',
  '_83325_',
  '_83326_',
  '_83333_',
  '_83334_',
  '_83341_',
  '_83342_',
  '_92442_',
  '_92443_',
  '_92444_',
  '_92445_',
  '_92446_',
  '_92447_',
  '_92451_',
  '_92452_',
  '_92453_',
  '_92454_',
  '_92455_',
  '_92465_',
  '_92466_',
  '_92486_',
  '_92487_',
  '_92549_',
  '_92550_',
  '_92551_',
  '_92552_',
  '_92553_',
  '_92554_',
  '_92632_',
  '_92633_',
  '_92634_',
  '_92635_',
  '_92636_',
  '_92637_',
  '_92651_',
  '_92652_',
  '_92653_',
  '_92654_',
  '_92655_',
  '_92656_',
  '_92657_',
  '_92659_',
  '_92660_',
  '_92661_',
  '_92662_',
  '_92663_',
  '_92664_',
  '_92665_',
  '_92680_',
  '_92681_',
  '_92688_',
  '_92689_',
  '_92901_',
  '_92902_',
  '_92904_',
  '_92905_',
  '_93150_',
  '_93151_',
  '_93152_',
  '_93153_',
  '_93162_',
  '_93163_',
  '_93176_',
  '_93177_',
  '_93203_',
  '_93204_',
  '_93205_',
  '_93206_',
  '_93207_',
  '_93208_',
  '_93209_',
  '_93210_',
  '_93211_',
  '_93212_',
  '_93213_',
  '_93214_',
  '_93215_',
  '_93525_',
  '_93526_',
  '_93527_',
  '_93528_',
  '_93546_',
  '_93547_',
  '_93548_',
  '_93549_',
  '_93550_',
  '_93551_',
  '_93556_',
  '_93557_',
  '_93558_',
  '_93559_',
  '_93562_',
  '_93563_',
  '_93564_',
  '_93565_',
  '_93566_',
  '_93567_',
  '_93570_',
  '_93571_',
  '_93572_',
  '_93573_',
  '_93581_',
  '_93582_',
  '_93612_',
  '_93613_',
  '_93614_',
  '_93682_',
  '_93683_',
  '_93685_',
  '_93686_',
  '_93743_',
  '_93744_',
  '_93751_',
  '_93752_',
  '_93764_',
  '_93765_',
  '_93769_',
  '_93770_',
  '_93777_',
  '_93778_',
  '_93784_',
  '_93785_',
  '_93817_',
  '_93818_',
  '_93826_',
  '_93827_',
  '_93884_',
  '_93885_',
  '_94409_',
  '_94410_',
  '_94411_',
  '_94782_',
  '_94783_',
  '_94808_',
  '_95086_',
  '_95087_',
  '_95088_',
  '_95089_',
  '_95090_',
  '_95091_',
  '_95130_',
  '_95131_',
  '_95140_',
  '_95141_',
  '_95142_',
]
